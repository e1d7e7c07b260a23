#!/bin/bash
# Usage: GLITCH_SIM=tools/glitch_sim.sh scripts/glitch_share.sh [work folder]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build}
work=${1:-$build/glitch}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
netlist=${GLITCH_NETLIST:-$build/srch_slice/srch_slice.v}
spef=${GLITCH_SPEF:-$build/signoff/srch_slice/parasitics/typ_1p20V_25C.spef}
ports=${GLITCH_PORTS:-$build/signoff/srch_slice/power/ports.sdc}
signoff_report=${GLITCH_SIGNOFF:-$build/signoff/srch_slice/report.json}
input_delay=${GLITCH_INPUT_DELAY:-1.4}
cycles=${GLITCH_CYCLES:-}
period_ns=8.477

# Some steps write their list to stdout, so failures go to stderr.
fail() {
  echo "glitch: FAIL: $*" >&2
  exit 1
}

# INPUTS
[ -n "${GLITCH_SIM:-}" ] || fail "GLITCH_SIM is not set (tools/tools.mk sets it)"
sim=$GLITCH_SIM
[[ $sim = /* ]] || sim=$root/$sim
[ -x "$sim" ] || fail "cannot run $sim"
for file in "$netlist" "$spef" "$ports" "$signoff_report" "$root/design.json" "$root/rtl/files.f" \
            "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in sta python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
mkdir -p "$work" && work=$(cd "$work" && pwd) || fail "cannot make $work"
rm -rf "$work/span" "$work/zero" "$work/timed"
mkdir -p "$work/span" "$work/zero" "$work/timed"

# FILE LISTS
# The top's RTL and the bench go into library work, slice 1's netlist and its cells into gate.
sram=$kit/sg13g2_sram/verilog
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    [ -f "$sram/$model.v" ] || fail "missing $sram/$model.v"
    echo "$sram/$model.v"
  done
  python3 -c 'import json, sys; [print(name) for name in json.load(open(sys.argv[1]))["bench"]["files"]]' \
    "$root/design.json" > "$work/bench.txt" || fail "cannot read the bench from design.json"
  sed -e 's|//.*||' -e '/^[[:space:]]*$/d' -e "s|^|$root/|" "$root/rtl/files.f"
  sed -e "s|^|$root/|" "$work/bench.txt"
  echo "$root/tests/glitch/glitch_top.sv"
  echo "$root/tests/glitch/glitch_cfg.sv"
} > "$work/rtl.f"
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for model in $(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u); do
    [ -f "$sram/$model.v" ] || fail "missing $sram/$model.v"
    echo "$sram/$model.v"
  done
  echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
} > "$work/gate.f"

# SDF
# The slice's inputs come from untimed RTL at the clock edge, so each input wire is made later by
# about the slice's clock insertion delay plus a register's clock-to-output time, as a register
# of the top would drive it. Without that the first registers of the slice miss hold.
echo "glitch: SDF of the slice at the typical corner"
GLITCH_NETLIST=$netlist GLITCH_SPEF=$spef GLITCH_PORTS=$ports GLITCH_SDF=$work/slice_typ.sdf \
  sta -threads 1 -no_init -exit "$root/scripts/glitch_sdf.tcl" > "$work/sdf.log" 2>&1 \
  || fail "SDF, see $work/sdf.log"
grep -q '^glitch_sdf: wrote' "$work/sdf.log" || fail "SDF, see $work/sdf.log"
python3 "$root/scripts/glitch_sdf_inputs.py" --offset "$input_delay" --keep clk \
  "$work/slice_typ.sdf" "$work/slice_typ_inputs.sdf" || fail "input delays"

# SUSTAINED SPAN
echo "glitch: workload without delays, for its sustained span"
"$sim" zero "$work/span" "$work/rtl.f" "$work/gate.f" -- +test=workload \
  > "$work/span/sim.log" 2>&1
grep -q '^BENCH PASS' "$work/span/sim.log" || fail "workload on the netlist, see $work/span/sim.log"
span_start=$(awk '/^FIGURE sustained_start_ns/ {print $3}' "$work/span/sim.log")
span_end=$(awk '/^FIGURE sustained_end_ns/ {print $3}' "$work/span/sim.log")
[ -n "$span_start" ] && [ -n "$span_end" ] || fail "no sustained span in $work/span/sim.log"

# The window's ends lie 2 ns after a clock edge, once the tree has settled and before the next
# edge, so that both runs count every clock pin alike. The bench's clock steps by its half period
# rounded to the 1 ps precision.
read -r from_ns to_ns < <(python3 - "$span_start" "$span_end" "$period_ns" "$cycles" <<'END'
import math
import sys
start, end, period = (float(value) for value in sys.argv[1:4])
half = math.floor(period * 500 + 0.5) / 1000
first = math.ceil((start - 2.0) / half)
last = math.floor((end - 2.0) / half)
if sys.argv[4]:
    last = min(last, first + 2 * int(sys.argv[4]))
print(f'{first * half + 2.0:.3f} {last * half + 2.0:.3f}')
END
)
[ -n "$to_ns" ] || fail "cannot place the window in the span $span_start to $span_end ns"
echo "glitch: window $from_ns to $to_ns ns of the sustained span $span_start to $span_end ns"

# RUNS
window=(+test=workload +glitch_from_ns=$from_ns +glitch_to_ns=$to_ns +glitch_vcd=slice.vcd +glitch_trace=ports.txt)
echo "glitch: timed and untimed runs over the window"
"$sim" zero "$work/zero" "$work/rtl.f" "$work/gate.f" -- "${window[@]}" \
  > "$work/zero/sim.log" 2>&1 &
zero_pid=$!
"$sim" timed "$work/timed" "$work/rtl.f" "$work/gate.f" "$work/slice_typ_inputs.sdf" -- \
  "${window[@]}" > "$work/timed/sim.log" 2>&1 &
timed_pid=$!
wait $zero_pid
wait $timed_pid
for run in zero timed; do
  grep -q '^GLITCH window_end_ns' "$work/$run/sim.log" || fail "$run run did not reach the window's end, see $work/$run/sim.log"
done

# The top must see the same slice outputs at every clock edge in both runs.
[ -s "$work/zero/ports.txt" ] || fail "no slice outputs traced, see $work/zero/sim.log"
cmp -s "$work/zero/ports.txt" "$work/timed/ports.txt" \
  || fail "slice outputs differ between the runs: $(cmp "$work/zero/ports.txt" "$work/timed/ports.txt" | head -n 1)"
echo "glitch: slice outputs equal at all $(wc -l < "$work/zero/ports.txt") clock edges"

# COUNTS
for run in zero timed; do
  python3 "$root/scripts/glitch_count.py" "$work/$run/slice.vcd" --saif "$work/$run/slice.saif" \
    --from-ns "$from_ns" --to-ns "$to_ns" --scope glitch_top.tb.dut.u_slice1 > "$work/$run/count.log" 2>&1 &
done
wait
for run in zero timed; do
  grep -q '^glitch_count:.*toggles' "$work/$run/count.log" || fail "toggle count, see $work/$run/count.log"
  [ -n "${GLITCH_KEEP_VCD:-}" ] || rm -f "$work/$run/slice.vcd"
done

# POWER
for run in zero timed; do
  GLITCH_NETLIST=$netlist GLITCH_SPEF=$spef GLITCH_PORTS=$ports GLITCH_SAIF=$work/$run/slice.saif \
    GLITCH_SCOPE=u_slice1 GLITCH_OUT=$work/$run/power \
    sta -threads 1 -no_init -exit "$root/scripts/glitch_power.tcl" > "$work/$run/power.log" 2>&1 &
done
wait
for run in zero timed; do
  grep -q '^glitch_power: wrote' "$work/$run/power.log" || fail "power, see $work/$run/power.log"
done

# SHARE
python3 "$root/scripts/glitch_share.py" --zero "$work/zero" --timed "$work/timed" \
  --signoff "$signoff_report" --window "$from_ns" "$to_ns" | tee "$work/share.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "see $work/share.txt"
