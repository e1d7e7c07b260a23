#!/bin/bash
# Usage: SIM="simulator command" tests/own_checks/run.sh [CASE ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}
work=${OWN_FAIL_WORK:-build/own_fail}
limit=${OWN_FAIL_TIMEOUT:-600}
bad="python3 tests/own_checks/bad_input.py"
check="timeout --kill-after=10 $limit"
top_signoff=$build/signoff/nanay_srch
slice_signoff=$build/signoff/srch_slice
slice_mirror=${SLICE_MIRROR_DIR:-$build/own/slice_my}
joint=${IR_JOINT_DIR:-$build/own/ir_joint}
antenna=${STRICT_ANTENNA_DIR:-$build/own/antenna}
allowance=${IR_ALLOWANCE:?IR_ALLOWANCE is not set (the Makefile passes it)}

mkdir -p "$work"
work=$(cd "$work" && pwd)
results=$work/results.txt
rm -f "$work"/*.row

# GOOD INPUTS
base=${BASE_BUILD_DIR:-$build}
for file in "$base/srch_slice/floorplan.def" "$base/srch_slice/place.def" "$build/srch_slice/finish.def" \
            "$build/srch_slice/srch_slice.lef" "$build/srch_slice/srch_slice.v" "$build/nanay_srch/finish.def" \
            "$build/nanay_srch/taps.csv" "$top_signoff/report.json" "$slice_signoff/report.json" \
            "$top_signoff/ir/VDD.voltage.csv" "$slice_signoff/ir/VSS.current.csv" \
            constraints/nanay_srch/func.sdc constraints/nanay_srch/common.sdc rtl/files.f; do
  [ -f "$file" ] || { echo "own_checks: FAIL: missing good input $file"; exit 1; }
done

# CASES
# Each case makes its bad input in its own folder and then runs the check on it, so the check's
# exit status is the case's.

floorplan_slice() {
  mkdir -p "$1/srch_slice"
  ln -s "$(realpath "$base/srch_slice/floorplan.def")" "$1/srch_slice/floorplan.def"
  $bad move "$build/srch_slice/finish.def" "$1/srch_slice/place.def" u_energy_unit.u_sram_b.u_sram --orient FS
  $check python3 scripts/check_floorplan.py --build "$1" srch_slice
}

floorplan_top() {
  $bad move "$build/nanay_srch/finish.def" "$1/finish.def" u_slice1 --dx 12
  $check python3 scripts/check_floorplan.py --build "$build" nanay_srch --def "$1/finish.def"
}

floorplan_missing() {
  $check python3 scripts/check_floorplan.py --build "$build" nanay_srch --def "$1/finish.def"
}

taps_moved() {
  $bad tap "$build/nanay_srch/taps.csv" "$1/taps.csv" 0 VDD 758.880
  $check python3 scripts/check_taps.py --def "$build/nanay_srch/finish.def" --lef "$build/srch_slice/srch_slice.lef" \
    --taps "$1/taps.csv"
}

taps_missing() {
  $check python3 scripts/check_taps.py --def "$build/nanay_srch/finish.def" --lef "$build/srch_slice/srch_slice.lef" \
    --taps "$1/taps.csv"
}

# ir_copy LEVEL_FOLDER TARGET NAME: links the solver's four files except the one named.
ir_copy() {
  mkdir -p "$2"
  for file in VDD.voltage.csv VDD.current.csv VSS.voltage.csv VSS.current.csv; do
    [ "$file" = "$3" ] || ln -s "$(realpath "$1/ir/$file")" "$2/$file"
  done
}

ir_drop() {
  ir_copy "$top_signoff" "$1/top_ir" VDD.voltage.csv
  $bad drop "$top_signoff/ir/VDD.voltage.csv" "$1/top_ir/VDD.voltage.csv" VDD 8
  $check python3 scripts/ir_per_tap.py --top "$top_signoff" --slice "$slice_signoff" --top-ir "$1/top_ir" \
    --top-def "$build/nanay_srch/finish.def" --slice-def "$build/srch_slice/finish.def" --taps "$build/nanay_srch/taps.csv"
}

ir_density() {
  ir_copy "$slice_signoff" "$1/slice_ir" VSS.current.csv
  $bad current "$slice_signoff/ir/VSS.current.csv" "$1/slice_ir/VSS.current.csv" 2.6
  $check python3 scripts/ir_per_tap.py --top "$top_signoff" --slice "$slice_signoff" --slice-ir "$1/slice_ir" \
    --top-def "$build/nanay_srch/finish.def" --slice-def "$build/srch_slice/finish.def" --taps "$build/nanay_srch/taps.csv"
}

ir_missing() {
  $check python3 scripts/ir_per_tap.py --top "$1" --slice "$slice_signoff" \
    --top-def "$build/nanay_srch/finish.def" --slice-def "$build/srch_slice/finish.def" --taps "$build/nanay_srch/taps.csv"
}

# The tap table on the mirrored slice solve, once with its current column dropped and once
# without its VSS voltages. The good solve is checked here rather than with the inputs above,
# since own-checks makes it and a tree without it should fail these two cases alone.
tap_table() {
  $check python3 scripts/tap_table.py --top "$top_signoff" --slice "$slice_signoff" --slice-mirror "$1/slice_my" \
    --top-def "$build/nanay_srch/finish.def" --slice-def "$build/srch_slice/finish.def" \
    --taps "$build/nanay_srch/taps.csv" --joint "$joint" --out "$1/power_taps.rst"
}

mirror_copy() {
  for file in run.txt VSS.voltage.csv VSS.current.csv; do
    [ -f "$slice_mirror/$file" ] || { echo "own_checks: FAIL: missing good input $slice_mirror/$file"; return 1; }
  done
  mkdir -p "$1/slice_my"
}

table_column() {
  mirror_copy "$1"
  ln -s "$(realpath "$slice_mirror/run.txt")" "$1/slice_my/run.txt"
  ln -s "$(realpath "$slice_mirror/VSS.voltage.csv")" "$1/slice_my/VSS.voltage.csv"
  $bad column "$slice_mirror/VSS.current.csv" "$1/slice_my/VSS.current.csv" Current
  tap_table "$1"
}

table_net() {
  mirror_copy "$1"
  ln -s "$(realpath "$slice_mirror/run.txt")" "$1/slice_my/run.txt"
  ln -s "$(realpath "$slice_mirror/VSS.current.csv")" "$1/slice_my/VSS.current.csv"
  tap_table "$1"
}

# The joint solve's tap currents tripled: the landings then need more cuts than their arrays.
table_cuts() {
  mkdir -p "$1/slice_my" "$1/joint"
  for file in run.txt VSS.voltage.csv VSS.current.csv; do
    ln -s "$(realpath "$slice_mirror/$file")" "$1/slice_my/$file"
  done
  for file in summary.txt table.rst; do
    ln -s "$(realpath "$joint/$file")" "$1/joint/$file"
  done
  awk -F, -v OFS=, 'NR > 1 { $7 = $7 * 3 } { print }' "$joint/taps.csv" > "$1/joint/taps.csv"
  $check python3 scripts/tap_table.py --top "$top_signoff" --slice "$slice_signoff" --slice-mirror "$1/slice_my" \
    --top-def "$build/nanay_srch/finish.def" --slice-def "$build/srch_slice/finish.def" \
    --taps "$build/nanay_srch/taps.csv" --joint "$1/joint" --out "$1/power_taps.rst"
}

# JOINT SOLVE
# The flat solve of both levels that own-checks makes, judged with one of its files changed:
# every VDD drop four times as deep, every VSS current 2.5 times as large, the run record
# missing, as a solve that stopped early leaves it, and a solver log that found a VSS shape
# unconnected. One case solves the flat grid again with every instance at four times its power.
joint_copy() {
  mkdir -p "$1/solve"
  for file in run.txt ir_em.log VDD.voltage.csv VDD.current.csv VSS.voltage.csv VSS.current.csv; do
    [ -f "$joint/solve/$file" ] || { echo "own_checks: FAIL: missing good input $joint/solve/$file"; return 1; }
    [ "$file" = "$2" ] || ln -s "$(realpath "$joint/solve/$file")" "$1/solve/$file"
  done
}

joint_judge() {
  $check python3 scripts/ir_joint.py --solve "$1/solve" --def "$joint/flat.def" --power "$joint/power.tsv" \
    --taps "$build/nanay_srch/taps.csv" --allowance "$allowance" --out "$1/out"
}

joint_drop() {
  joint_copy "$1" VDD.voltage.csv
  $bad drop "$joint/solve/VDD.voltage.csv" "$1/solve/VDD.voltage.csv" VDD 4
  joint_judge "$1"
}

joint_density() {
  joint_copy "$1" VSS.current.csv
  $bad current "$joint/solve/VSS.current.csv" "$1/solve/VSS.current.csv" 2.5
  joint_judge "$1"
}

joint_unfinished() {
  joint_copy "$1" run.txt
  joint_judge "$1"
}

joint_power() {
  mkdir -p "$1/solve"
  [ -f "$joint/cells.lef" ] || { echo "own_checks: FAIL: missing good input $joint/cells.lef"; return 1; }
  awk -F '\t' -v OFS='\t' 'NR > 1 { for (i = 3; i <= 6; i++) $i *= 4 } 1' "$joint/power.tsv" > "$1/power.tsv"
  IR_LEVEL=flat IR_DEF=$joint/flat.def IR_CELL_LEF=$joint/cells.lef IR_POWER=$1/power.tsv \
    IR_TAPS=$build/nanay_srch/taps.csv IR_SCALE=1.25 IR_ALLOWANCE=$allowance IR_OUT=$1/solve \
    $check openroad -threads 4 -no_init -no_splash -exit scripts/ir_em.tcl > "$1/solve/ir_em.log"
  $check python3 scripts/ir_joint.py --solve "$1/solve" --def "$joint/flat.def" --power "$1/power.tsv" \
    --taps "$build/nanay_srch/taps.csv" --allowance "$allowance" --out "$1/out"
}

joint_unconnected() {
  joint_copy "$1" ir_em.log
  $bad text "$joint/solve/ir_em.log" "$1/solve/ir_em.log" "[INFO PSM-0040] All shapes on net VSS are connected." \
    "[WARNING PSM-0038] Unconnected node on net VSS at location (3594.400um, 714.750um), layer: 10."
  joint_judge "$1"
}

flat_period() {
  $bad text constraints/nanay_srch/func.sdc "$1/func.sdc" "set clk_period 8.477" "set clk_period 5.5"
  cp constraints/nanay_srch/common.sdc "$1/common.sdc"
  FUNC_SDC=$1/func.sdc FLAT_TOP_OUT=$top_signoff FLAT_SLICE_OUT=$slice_signoff FLAT_LOG_DIR=$1 \
    $check sta -no_init -exit scripts/flat_timing.tcl
}

flat_missing() {
  FLAT_TOP_OUT=$top_signoff FLAT_SLICE_OUT=$1 FLAT_LOG_DIR=$1 $check sta -no_init -exit scripts/flat_timing.tcl
}

clocks_cut() {
  $bad text "$build/nanay_srch/finish.def" "$1/finish.def" "( PIN ring_clk ) ( clkbuf_0_ring_clk A )" "( PIN ring_clk )"
  $check python3 scripts/check_clocks.py --level nanay_srch --def "$1/finish.def" --out "$1/clocks.rpt"
}

# A slice register moved 1.1 mm from its leaf buffer, judged on placement estimates, since the
# SPEF of the good layout does not follow the move.
clocks_sink() {
  $bad move "$build/srch_slice/finish.def" "$1/finish.def" 'g_lane\[0\].u_lane.pending_mode\[1\]$_DFF_P_' --dx 780 --dy -770
  $check python3 scripts/check_clocks.py --level srch_slice --def "$1/finish.def" --out "$1/clocks.rpt"
}

# The report of clocks_cut without its last line, as a session that died while it wrote
# the latencies would leave it.
clocks_truncated() {
  sed -e '/^END CLOCKS$/,$d' "$work/clocks_cut/clocks.rpt" > "$1/clocks.rpt"
  grep -q '^CLOCK LATENCY$' "$1/clocks.rpt"
  $check python3 scripts/check_clocks.py --level nanay_srch --report "$1/clocks.rpt"
}

scan_cut() {
  $bad pin "$build/srch_slice/srch_slice.v" "$1/srch_slice.v" '\g_lane[0].u_lane.acc[0][0]$_DFF_P_' SCD _07194_
  SCAN_WORK=$1/work $check tests/scan/run.sh "$1/srch_slice.v" srch_slice
}

scan_enable() {
  $bad pin "$build/srch_slice/srch_slice.v" "$1/srch_slice.v" '\g_lane[0].u_lane.acc[0][0]$_DFF_P_' SCE "1'b0"
  SCAN_WORK=$1/work $check tests/scan/run.sh "$1/srch_slice.v" srch_slice
}

scan_missing() {
  SCAN_WORK=$1/work $check tests/scan/run.sh "$1/srch_slice.v" srch_slice
}

# A chain register of the slice taken off its chain: the next register takes its scan input,
# and its own scan input is tied low.
scan_outside() {
  local before after
  read -r before after < <(python3 tests/own_checks/scan_neighbours.py "$build/srch_slice/srch_slice.v" \
    '\g_lane[0].u_lane.acc[0][0]$_DFF_P_')
  [ -n "$after" ] || return 1
  $bad pin "$build/srch_slice/srch_slice.v" "$1/bridged.v" "$after" SCD "$before "
  $bad pin "$1/bridged.v" "$1/srch_slice.v" '\g_lane[0].u_lane.acc[0][0]$_DFF_P_' SCD "1'b0"
  SCAN_WORK=$1/work $check tests/scan/run.sh "$1/srch_slice.v" srch_slice
}

# The slice's final layout without its spare XOR gates.
spares_dropped() {
  $bad drop-spares "$build/srch_slice/finish.def" "$1/finish.def" xor2
  $check python3 scripts/check_spares.py "$1/finish.def"
}

# The slice's final layout with every spare XOR gate taken by a fix.
spares_used() {
  $bad use-spares "$build/srch_slice/finish.def" "$1/finish.def" xor2 X
  $check python3 scripts/check_spares.py "$1/finish.def"
}

# A slice spare flop moved from its ungated leaf onto a leaf behind a clock gate.
spares_gated() {
  $bad text "$build/srch_slice/finish.def" "$1/unhooked.def" "( spare_036_flop CLK )" ""
  $bad text "$1/unhooked.def" "$1/finish.def" "( clkbuf_leaf_1__00178_ X )" \
    "( clkbuf_leaf_1__00178_ X ) ( spare_036_flop CLK )"
  $check python3 scripts/check_spares.py "$1/finish.def"
}

# The bench script derives the RTL from its own place, so it runs through a link in a copy of
# the tree whose RTL lacks one reset.
reset_removed() {
  mkdir -p "$1/tree/tests/reset_x" "$1/tree/tests/scan"
  cp -r rtl "$1/tree/rtl"
  ln -s "$root/tests/reset_x/run.sh" "$1/tree/tests/reset_x/run.sh"
  ln -s "$root/tests/reset_x/reset_x_tb.sv" "$1/tree/tests/reset_x/reset_x_tb.sv"
  ln -s "$root/tests/scan/gates.sv" "$1/tree/tests/scan/gates.sv"
  $bad text rtl/top/finger_datapath.sv "$1/tree/rtl/top/finger_datapath.sv" \
    "      report_last <= 4'(NF - 1);\n      finger_valid <= 1'b0;\n" "      report_last <= 4'(NF - 1);\n"
  $check "$1/tree/tests/reset_x/run.sh" "$1/work"
}

reset_no_simulator() {
  env -u SIM $check tests/reset_x/run.sh "$1/work"
}

# HAND-OFF VIEWS
# The top's slow view without the setup arc of drc_ready, and its LEF without one pin.
views_arc() {
  $bad lib-arc "$build/nanay_srch/nanay_srch_slow.lib" "$1/nanay_srch_slow.lib" drc_ready setup_rising
  $check python3 scripts/check_views.py --lef "$build/nanay_srch/nanay_srch.lef" --lib "$1/nanay_srch_slow.lib" \
    --netlist "$build/nanay_srch/nanay_srch.v" --taps "$build/nanay_srch/taps.csv" --work "$1/views"
}

views_pin() {
  $bad lef-pin "$build/nanay_srch/nanay_srch.lef" "$1/nanay_srch.lef" 'drc_data[3]'
  $check python3 scripts/check_views.py --lef "$1/nanay_srch.lef" --lib "$build/nanay_srch/nanay_srch_slow.lib" \
    --netlist "$build/nanay_srch/nanay_srch.v" --taps "$build/nanay_srch/taps.csv" --work "$1/views"
}

views_missing() {
  $check python3 scripts/check_views.py --lef "$build/nanay_srch/nanay_srch.lef" --lib "$1/nanay_srch_slow.lib" \
    --netlist "$build/nanay_srch/nanay_srch.v" --taps "$build/nanay_srch/taps.csv" --work "$1/views"
}

# The landing pin of tap 0 VDD, on a slice-bay strap, taken out of the abstract.
views_landing() {
  $bad lef-rect "$build/nanay_srch/nanay_srch.lef" "$1/nanay_srch.lef" VDD TopMetal1 708.880 714.750
  $check python3 scripts/check_views.py --lef "$1/nanay_srch.lef" --lib "$build/nanay_srch/nanay_srch_slow.lib" \
    --netlist "$build/nanay_srch/nanay_srch.v" --taps "$build/nanay_srch/taps.csv" --work "$1/views"
}

# The fast view's name and corner header over the slow view's templates and arcs.
views_fast_slow() {
  { sed -n '1,/lu_table_template/{/lu_table_template/!p}' "$build/nanay_srch/nanay_srch_fast.lib"
    sed -n '/lu_table_template/,$p' "$build/nanay_srch/nanay_srch_slow.lib"; } > "$1/nanay_srch_fast.lib"
  $check python3 scripts/check_views.py --lef "$build/nanay_srch/nanay_srch.lef" \
    --lib "$build/nanay_srch/nanay_srch_slow.lib" "$build/nanay_srch/nanay_srch_typ.lib" "$1/nanay_srch_fast.lib" \
    --netlist "$build/nanay_srch/nanay_srch.v" --taps "$build/nanay_srch/taps.csv" --signoff "$top_signoff" \
    --work "$1/views"
}

# The hand-off SDC of the func mode with the latest arrival of drc_ready 2 ps later.
handoff_sdc_delay() {
  mkdir -p "$1/sdc"
  $bad sdc-delay "$build/handoff/sdc/func.sdc" "$1/sdc/func.sdc" drc_ready max 0.002
  $check python3 scripts/check_handoff_sdc.py --sdc "$1/sdc" --build "$build" --modes func --work "$1/work"
}

# STRICT ANTENNA DECK
# The slice's report with one marker of 260 put in, and the same report cut off halfway.
antenna_over() {
  $bad text "$antenna/srch_slice.lyrdb" "$1/srch_slice.lyrdb" " <items>\n" \
    " <items>\n  <item>\n   <category>'Ant.b_Metal3'</category>\n   <cell>srch_slice</cell>\n   <values>\n    <value>polygon: (928.9,1187.5;928.9,1188.2;929.1,1188.2;929.1,1187.5)</value>\n    <value>[#sum_m1_m3] float: 260</value>\n    <value>[#has_diode] float: 0</value>\n   </values>\n  </item>\n"
  $check python3 scripts/strict_antenna.py --level srch_slice --report "$1/srch_slice.lyrdb" --work "$1"
}

antenna_truncated() {
  head -c $(($(wc -c < "$antenna/srch_slice.lyrdb") / 2)) "$antenna/srch_slice.lyrdb" > "$1/srch_slice.lyrdb"
  $check python3 scripts/strict_antenna.py --level srch_slice --report "$1/srch_slice.lyrdb" --work "$1"
}

# The note is written from the good layout and checked against it before the swap, because
# the committed note may differ from the layout for other reasons.
pins_swapped() {
  python3 scripts/pin_order.py "$build/nanay_srch/finish.def" "$build/nanay_srch/taps.csv" "$1/pin_order.rst"
  $check python3 scripts/pin_order.py --check "$build/nanay_srch/finish.def" --note "$1/pin_order.rst"
  $bad swap "$build/nanay_srch/finish.def" "$1/finish.def" 'sample_data[3]' 'sample_data[4]'
  $check python3 scripts/pin_order.py --check "$1/finish.def" --note "$1/pin_order.rst"
}

pins_missing() {
  $check python3 scripts/pin_order.py --check "$1/finish.def"
}

# GDS CELLS
# The slice's GDS with one cell of no owner placed in its top cell.
gds_foreign() {
  python3 - "$build/srch_slice/srch_slice.gds" "$1/srch_slice.gds" <<'END'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
logo = layout.create_cell("nanay_logo")
logo.shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 20000, 20000))
layout.cell("srch_slice").insert(db.CellInstArray(logo.cell_index(), db.Trans(100000, 100000)))
layout.write(sys.argv[2])
END
  local kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  $check python3 scripts/check_gds_cells.py "$1/srch_slice.gds" --top srch_slice \
    --kit "$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds" "$kit/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"
}

# GLITCH SHARE
# The runs of make glitch, with the timed run's root clock buffer toggling once in the window.
glitch_clock() {
  local glitch=${GLITCH_DIR:-$build/glitch}
  for run in zero timed; do
    mkdir -p "$1/$run"
    ln -s "$(realpath "$glitch/$run/power.rpt")" "$1/$run/power.rpt"
    ln -s "$(realpath "$glitch/$run/power.tsv")" "$1/$run/power.tsv"
  done
  ln -s "$(realpath "$glitch/zero/slice.saif")" "$1/zero/slice.saif"
  awk '/^ \(INSTANCE clkbuf_0_clk$/ { root = 1 }
       root && /^   \(X / { sub(/\(TC [0-9]+\)/, "(TC 1)"); root = 0 }
       { print }' "$glitch/timed/slice.saif" > "$1/timed/slice.saif"
  $check python3 scripts/glitch_share.py --zero "$1/zero" --timed "$1/timed" \
    --signoff "$slice_signoff/report.json" --window 0 1
}

# RUNNER
# run_case NAME PATTERN [miss]: the case passes when its check exits non-zero and prints a line
# that matches PATTERN. A listed miss is a bad input the check is known to let through. It is
# reported and does not fail the run until the check catches it.
run_case() {
  local name=$1 pattern=$2 listed=${3:-}
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    return 0
  fi
  local dir=$work/$name log=$work/$name.log start=$SECONDS status line verdict
  rm -rf "$dir" "$work/$name.row"
  mkdir -p "$dir"
  set +e
  (set -e; "$name" "$dir") > "$log" 2>&1
  status=$?
  set -e
  line=$(grep -E -m1 -- "$pattern" "$log" || true)
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    verdict=PASS
    [ -z "$listed" ] || { verdict=FAIL; line="caught now, take it off the listed misses: $line"; }
  elif [ -n "$listed" ]; then
    verdict=MISS
    line="exit $status, no line matches '$pattern' (listed miss)"
  else
    verdict=FAIL
    [ $status -ne 124 ] || line="timed out after $limit s"
    [ -n "$line" ] || line="no line matches '$pattern'"
  fi
  printf '%-20s %4s %5s  %-7s  %s\n' "$name" "$status" $((SECONDS - start)) "$verdict" "${line:0:150}" \
    | tee "$work/$name.row"
}

selected=("$@")
order=()
started=$SECONDS

# Flat timing runs on one thread beside the single-thread cases. The cases that take four
# threads (clocks, scan) wait until it has finished.
order+=(flat_period)
run_case flat_period 'FAIL: slow grant: setup slack -[0-9.]+ ns' &
flat=$!

order+=(floorplan_slice floorplan_top floorplan_missing)
run_case floorplan_slice 'FAIL: srch_slice: SRAM u_energy_unit.u_sram_b.u_sram is FS, not N'
run_case floorplan_top 'FAIL: nanay_srch: channel of 32\.16 um'
run_case floorplan_missing 'No such file or directory'

order+=(taps_moved taps_missing)
run_case taps_moved "FAIL: tap 0 VDD at \(758\.88, 714\.75\): the landing meets \['VSS'\]"
run_case taps_missing 'check_taps: FAIL: missing input'

order+=(ir_drop ir_density ir_missing)
run_case ir_drop 'FAIL: VDD: top and slice drop [0-9.]+% at 1\.25x over 2\.0%'
run_case ir_density 'FAIL: VSS: slice Metal1 at .* carries [0-9]+% of its DC limit at 1\.25x, limit 70%'
run_case ir_missing 'ir_per_tap: FAIL: missing input: .*report\.json'

order+=(table_column table_net)
run_case table_column 'tap_table: FAIL: .*slice_my/VSS\.current\.csv: unexpected header'
run_case table_net 'tap_table: FAIL: missing input: .*slice_my/VSS\.voltage\.csv'
order+=(table_cuts)
run_case table_cuts 'tap_table: FAIL: tap 2 VSS: [0-9]+ TopVia2 cuts needed, more than the 3 x 5 array of 15'

order+=(joint_drop joint_density joint_unfinished joint_unconnected joint_power)
run_case joint_drop 'FAIL: VDD: joint drop [0-9.]+% at [0-9.]+x over 2\.0%'
run_case joint_density 'FAIL: VSS: Metal1 wire \(0\.44 um\) at .* carries [0-9.]+% of its DC limit at [0-9.]+x, limit 70%'
run_case joint_unfinished 'ir_joint: FAIL: missing input: .*solve/run\.txt'
run_case joint_unconnected 'ir_joint: FAIL: .*solve/ir_em\.log: no PSM-0040 line for VSS'
run_case joint_power 'FAIL: VSS: joint drop [0-9.]+% at [0-9.]+x over 2\.0%'

order+=(reset_removed reset_no_simulator)
run_case reset_removed 'finger_valid +[1-9][0-9]* '
run_case reset_no_simulator 'reset_x: FAIL: SIM is not set'

order+=(flat_missing)
run_case flat_missing 'FAIL: slow: the timing session failed'
wait "$flat"

order+=(clocks_cut clocks_sink clocks_truncated)
run_case clocks_cut 'FAIL: ring_clk: no latency or skew in the report'
run_case clocks_sink 'FAIL: clk: spread [0-9.]+ ns over 0\.5 ns'
run_case clocks_truncated 'check_clocks: FAIL: the report has no clock latency section'

order+=(scan_cut scan_enable scan_missing)
run_case scan_cut 'scan: FAIL: srch_slice chain [0-9]+: net \S+ leads to 0 scan inputs'
run_case scan_enable 'scan: FAIL, 1 chains'
run_case scan_missing 'scan: FAIL: missing netlist'
order+=(scan_outside)
run_case scan_outside 'scan: FAIL: srch_slice: g_lane\[0\]\.u_lane\.acc\[0\]\[0\]\$_DFF_P_ \(sg13g2_sdfrbpq_1\) is outside the chains and not listed'

order+=(antenna_over antenna_truncated)
run_case antenna_over 'strict_antenna: FAIL: srch_slice: 1 markers over 220 or not listed'
run_case antenna_truncated 'strict_antenna: FAIL: .*srch_slice\.lyrdb: cannot parse the report'

order+=(views_arc views_pin views_missing views_landing handoff_sdc_delay pins_swapped pins_missing)
run_case views_arc 'check_views: FAIL: drc_ready: input without a setup arc'
run_case views_pin 'check_views: FAIL: drc_data\[3\]: netlist port without a LEF pin'
run_case views_missing 'check_views: FAIL: missing input: .*nanay_srch_slow\.lib'
run_case handoff_sdc_delay 'check_handoff_sdc: FAIL: func slow: drc_ready setup slack'
run_case views_landing 'check_views: FAIL: tap 0 VDD at \(708\.880, 714\.750\): no VDD pin on TopMetal1 under the landing'
order+=(views_fast_slow)
run_case views_fast_slow 'check_views: FAIL: fast: scan_out\[[0-9]+\] hold slack [0-9.]+ ns in the view, [0-9.]+ ns at sign-off, [0-9.]+ ns over it \(tolerance 0\.20 ns\)'
run_case pins_swapped 'pin_order: FAIL: moved along their edge: sample_data\[3\], sample_data\[4\]'
run_case pins_missing 'pin_order: FAIL: .*No such file'

order+=(spares_dropped)
run_case spares_dropped 'FAIL: xor2: no spare of this kind'
order+=(spares_used)
run_case spares_used 'FAIL: xor2: no spare of this kind'
order+=(spares_gated)
run_case spares_gated 'FAIL: spare_036_flop: clock clknet_leaf_1__00178_ comes through clock gate g_lane\[7\]\.u_lane\.u_code_gate\.u_cell'

order+=(gds_foreign)
run_case gds_foreign 'check_gds_cells: FAIL: srch_slice: nanay_logo is owned by neither the kit, the slice nor the top'

order+=(glitch_clock)
run_case glitch_clock 'glitch: FAIL: 1 of [0-9]+ clock pins toggle differently'

# TABLE
{
  printf '%-20s %4s %5s  %-7s  %s\n' case exit sec verdict line
  for name in "${order[@]}"; do
    [ ! -f "$work/$name.row" ] || cat "$work/$name.row"
  done
} > "$results"
failed=$(awk 'NR > 1 && $4 == "FAIL"' "$results" | wc -l)
ran=$(($(wc -l < "$results") - 1))
echo
cat "$results"
echo "$ran cases in $((SECONDS - started)) s, table in $results"
if [ "$ran" -eq 0 ] || [ "$failed" -ne 0 ]; then
  echo "own_checks: FAIL, $failed of $ran cases"
  exit 1
fi
echo "own_checks: PASS"
