#!/bin/bash
# Usage: tools/mutant_proofs.sh WORK_FOLDER
# Equivalence of two surviving mutants of the top against their unmutated modules.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1" || exit 1
work=$(realpath "$1")
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
slow=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
threads=${THREADS:-2}
status=0

for tool in gatesyn eqcheck python3; do
  command -v $tool >/dev/null || { echo "PROOF FAIL missing tool $tool"; exit 1; }
done

# MUTATED SOURCES
# 96: the finger state wrapper's bist_en_q loses its asynchronous reset and keeps its D input.
# 110: link 0 of the peak sorter takes window 1 as valid whenever its head has parity 1.
mutate() {
  python3 - "$@" <<'EOF'
import sys
number, source, target = sys.argv[1:]
text = open(source).read()
if number == "96":
    edits = [("      bist_en_q <= 1'b0;\n", ""), ("      bist_en_q <= mode_q;\n", ""),
             ("  assign busy =", "  always_ff @(posedge clk) begin\n    bist_en_q <= mode_q;\n  end\n\n  assign busy =")]
else:
    edits = [("&& win_valid[head_parity] &&", "&& (l == 0 ? (head_parity | win_valid[0]) : win_valid[head_parity]) &&")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"mutant {number}: '{old.strip()}' is not found once in {source}")
    text = text.replace(old, new)
open(target, "w").write(text)
EOF
}

# PROOF: number top sram_lib sources
prove() {
  local number=$1 top=$2 sram=$kit/sg13g2_sram/lib/$3 sources=("${@:4}")
  local dir=$work/m$number
  rm -rf "$dir" && mkdir -p "$dir/in" || return 1
  # The mutated module is named first and read last, after the package it imports.
  local golden=("${sources[@]:1}" "${sources[0]}")
  local mutated=("${sources[@]:1}" "$dir/in/mutant.sv")
  mutate $number "${sources[0]}" "$dir/in/mutant.sv" || return 1

  gatesyn ref --top $top --lib $slow --lib $sram --findings $dir/in/ref.findings --threads $threads \
    -o $dir/in/ref.v "${golden[@]}" > $dir/ref.log 2>&1 || { echo "PROOF FAIL $number: reference (see $dir/ref.log)"; return 1; }
  gatesyn --top $top --lib $slow --lib $sram --threads $threads --same-polarity --stages $dir/in/hints \
    -o $dir/in/net.v "${mutated[@]}" > $dir/synth.log 2>&1 || { echo "PROOF FAIL $number: synthesis (see $dir/synth.log)"; return 1; }

  for reset in free; do
    cat > $dir/job_$reset.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$slow', '$sram']
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/hints']
report_json: report_$reset.json
log_file: eqcheck_$reset.log
trace_vcd: trace_$reset.vcd
threads: $threads
budget_wall_s: 900
EOF
    (cd $dir && eqcheck --config job_$reset.yaml > run_$reset.log 2>&1)
    local code=$?
    echo "mutant $number ($top), reset held 2 ticks then free: exit $code, $(grep -m1 -o 'Verdict: .*' $dir/run_$reset.log)"
    [ $code -eq 0 ] || status=1
  done
}

prove 96 sram_wrap_64x64 RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib $root/rtl/common/sram_wrap_64x64.sv
prove 110 peak_sorter RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $root/rtl/top/peak_sorter.sv \
  $root/rtl/common/nanay_pkg.sv $root/rtl/common/sram_wrap_256x32.sv
exit $status
