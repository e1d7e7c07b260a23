#!/bin/bash
# Usage: SIM="simulator command" tests/reset_x/run.sh [build folder]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/reset_x}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "reset_x: FAIL: $*"
  exit 1
}

[ -n "${SIM:-}" ] || fail "SIM is not set (tools/tools.mk exports it)"
[ -f "$root/rtl/files.f" ] || fail "missing rtl/files.f"
mkdir -p "$work" || fail "cannot make $work"

# FILE LIST
{
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    [ -f "$sram/$model.v" ] || fail "missing $sram/$model.v"
    echo "$sram/$model.v"
  done
  echo "$root/tests/scan/gates.sv"
  sed -e '/^[[:space:]]*$/d' -e "s|^|$root/|" "$root/rtl/files.f"
  echo "$root/tests/reset_x/reset_x_tb.sv"
} > "$work/files.f"

# RUN
(cd "$work" && $SIM -f files.f --top reset_x_tb --seed 1) > "$work/sim.log" 2>&1
status=$?
grep -A8 ' output unknown' "$work/sim.log"
[ $status -eq 0 ] || fail "simulator exit $status, see $work/sim.log"
grep -q '^reset_x: PASS$' "$work/sim.log" || fail "see $work/sim.log"
echo "reset_x: PASS"
