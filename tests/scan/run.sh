#!/bin/bash
# Usage: tests/scan/run.sh NETLIST TOP [BLOCK_NETLIST ...]
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST TOP [BLOCK_NETLIST ...]" >&2
  echo "scan: FAIL"
  exit 2
fi
netlist=$1
top=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
work=${SCAN_WORK:-build/scan/$top}
outside=${SCAN_OUTSIDE:-$here/outside_chains.txt}
verilator=${VERILATOR_CMD:-verilator}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "scan: FAIL: $*"
  exit 1
}

for file in "$netlist" "$@"; do
  [ -f "$file" ] || fail "missing netlist $file"
done
mkdir -p "$work"

# CELL MODELS
python3 "$here/chains.py" liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$work/cells.lib" \
  || fail "cannot prepare the cell library"
srams=$(grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" "$@" | sort -u || true)
read_srams=""
for sram in $srams; do
  lib=$kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
  [ -f "$lib" ] || fail "no Liberty for $sram"
  read_srams="$read_srams read_liberty -lib $lib;"
done
yosys -q -p "read_liberty $work/cells.lib; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "cell models, see $work/cells.log"
if [ -n "$read_srams" ]; then
  yosys -q -p "$read_srams write_verilog -noattr -blackboxes $work/srams.v" > "$work/srams.log" 2>&1 \
    || fail "SRAM stubs, see $work/srams.log"
else
  : > "$work/srams.v"
fi

# CHAINS, EVERY FLOP AND TESTBENCH
# A flop outside the chains that the list does not name stops the test before the shift
# simulation, which takes minutes at the top.
status=0
python3 "$here/chains.py" bench "$top" "$work/scan_tb.sv" "$netlist" "$@" \
  --liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  --outside "$outside" --named "$work/outside.txt" | tee "$work/chains.txt" || status=$?
case $status in
  0) ;;
  1) fail "$top has flops outside the chains that $outside does not list; shift not simulated" ;;
  *) fail "chain tracing" ;;
esac

# SIMULATION
$verilator --binary --timing -j 4 --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -Mdir "$work/obj" \
  "$work/cells.v" "$work/srams.v" "$here/gates.sv" "$netlist" "$@" "$work/scan_tb.sv" \
  > "$work/build.log" 2>&1 || fail "build, see $work/build.log"
"$work/obj/Vscan_tb" +verilator+rand+reset+2 +verilator+seed+1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
grep -q '^scan: PASS$' "$work/sim.log" && [ "$status" -eq 0 ] || fail "see $work/sim.log"
