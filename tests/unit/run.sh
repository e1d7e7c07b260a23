#!/bin/bash
# Usage: tests/unit/run.sh [--self-check] [build folder]
set -u

# With --self-check every bench runs on vectors holding one wrong expected value, and the run
# passes only if each bench reports it. The benches without vectors run bad cases of their own.
self_check=0
if [ "${1:-}" = "--self-check" ]; then
  self_check=1
  shift
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
mkdir -p "$build" && build=$(cd "$build" && pwd) || { echo "UNIT FAIL cannot make $build"; exit 1; }
seed=${SEED:-1}
jobs=${JOBS:-4}
rtl=$root/rtl
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
failures=0

fail() {
  echo "UNIT FAIL $1"
  failures=$((failures + 1))
}

# TOOLS AND INPUTS
for tool in verilator python3 make; do
  command -v $tool >/dev/null || { echo "UNIT FAIL missing tool $tool"; exit 1; }
done
for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$root/model/nanay_model.py" "$root/tests/cases"; do
  [ -e "$file" ] || { echo "UNIT FAIL missing $file"; exit 1; }
done
mkdir -p "$build" || exit 1

# MODEL SELF-TEST AND VECTORS
# The committed vectors must be what the generator writes today.
if ! (cd "$root/model" && python3 test_model.py > "$build/model.log" 2>&1); then
  fail "model self-test (see $build/model.log)"
fi
rm -rf "$build/cases"
if ! python3 "$root/model/gen_vectors.py" --out "$build/cases" > "$build/gen.log" 2>&1; then
  fail "vector generator (see $build/gen.log)"
elif ! diff -r -q "$build/cases" "$root/tests/cases" > "$build/cases.diff"; then
  fail "tests/cases differ from model/gen_vectors.py output (see $build/cases.diff)"
fi

cases=$root/tests/cases
if [ $self_check = 1 ]; then
  rm -rf "$build/corrupt"
  python3 "$root/model/gen_vectors.py" --corrupt --out "$build/corrupt" > /dev/null || fail "corrupt vectors"
  cases=$build/corrupt
fi

# BENCHES
common="$rtl/common/nanay_pkg.sv"
benches=(
  "tb_pkg|"
  "tb_pn_codes|"
  "tb_srch_slice|$rtl/common/clock_gate.sv $rtl/common/sync_2ff.sv $rtl/common/reset_sync.sv $rtl/common/sram_wrap_256x32.sv $rtl/common/mbist_march.sv $rtl/common/mbist_engine.sv $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $rtl/slice/correlator_lane.sv $rtl/slice/slice_input.sv $rtl/slice/energy_unit.sv $rtl/slice/result_link.sv $rtl/slice/srch_slice.sv $root/tests/unit/sg13g2_slgcp_1.sv"
  "tb_peak_sorter|$rtl/common/sram_wrap_256x32.sv $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $rtl/top/peak_sorter.sv"
  "tb_finger_datapath|$rtl/common/sram_wrap_64x64.sv $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $rtl/top/finger_datapath.sv"
  "tb_drc_estimator|$rtl/top/drc_estimator.sv"
  "tb_sram_wrap_guard|$rtl/common/sram_wrap_512x64.sv $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "tb_grant_arbiter_withdraw|$rtl/top/grant_arbiter.sv"
)

for entry in "${benches[@]}"; do
  bench=${entry%%|*}
  sources=${entry#*|}
  dir=$build/$bench
  missing=""
  for file in $common $sources "$root/tests/unit/$bench.sv"; do
    [ -e "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    fail "$bench: missing$missing"
    continue
  fi

  rm -rf "$dir"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-INITIALDLY -DFUNCTIONAL --timescale 1ns/1ps \
       --top-module $bench -Mdir "$dir" -o tb -j $jobs \
       $common $sources "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    fail "$bench: build (see $build/$bench.build.log)"
    continue
  fi

  flags=""
  [ $self_check = 1 ] && flags=+self_check
  timeout 900 "$dir/tb" +cases="$cases" +verilator+seed+$seed $flags > "$build/$bench.log" 2>&1
  status=$?
  verdict=$(grep -E "^UNIT (PASS|FAIL)" "$build/$bench.log" | tail -1)
  if [ $self_check = 1 ]; then
    if [[ $verdict == "UNIT FAIL"* ]]; then
      echo "caught  $bench: $(grep -m1 MISMATCH "$build/$bench.log")"
    else
      fail "$bench: no mismatch reported on corrupt vectors (${verdict:-no verdict}, see $build/$bench.log)"
    fi
  elif [ $status -ne 0 ] || [[ $verdict != "UNIT PASS"* ]]; then
    fail "$bench: exit $status, ${verdict:-no verdict} (see $build/$bench.log)"
    grep -m3 -E "MISMATCH|%Error" "$build/$bench.log"
  else
    echo "$verdict"
  fi
done

# ARBITER PASS RATE
# The rate bench runs the arbiter behind the sample buffer and needs no vectors. For the
# self-check it holds passes back before every swap, and both rate checks must report it.
bench=tb_grant_arbiter_rate
sources="$rtl/common/sram_wrap_512x64.sv $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $rtl/top/sample_buffer.sv $rtl/top/grant_arbiter.sv"
dir=$build/$bench
missing=""
for file in $common $sources "$root/tests/unit/$bench.sv"; do
  [ -e "$file" ] || missing="$missing $file"
done
rm -rf "$dir"
if [ -n "$missing" ]; then
  fail "$bench: missing$missing"
elif ! verilator --binary --timing --assert -Wno-fatal -Wno-INITIALDLY -DFUNCTIONAL --timescale 1ns/1ps \
     --top-module $bench -Mdir "$dir" -o tb -j $jobs \
     $common $sources "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1; then
  fail "$bench: build (see $build/$bench.build.log)"
else
  extra=""
  if [ $self_check = 1 ]; then
    extra=+wait_swap
  fi
  timeout 300 "$dir/tb" $extra > "$build/$bench.log" 2>&1
  status=$?
  verdict=$(grep -E "^UNIT (PASS|FAIL)" "$build/$bench.log" | tail -1)
  if [ $self_check = 1 ]; then
    if [[ $verdict == "UNIT FAIL"* ]] && grep -q "MISMATCH .*: mean .* below" "$build/$bench.log" \
       && grep -q "MISMATCH .*air rate: passes .* apart, more than" "$build/$bench.log"; then
      echo "caught  $bench: $(grep -m1 "air rate: passes" "$build/$bench.log")"
    else
      fail "$bench: held passes not reported (${verdict:-no verdict}, see $build/$bench.log)"
    fi
  elif [ $status -ne 0 ] || [[ $verdict != "UNIT PASS"* ]]; then
    fail "$bench: exit $status, ${verdict:-no verdict} (see $build/$bench.log)"
    grep -m3 -E "MISMATCH|%Error" "$build/$bench.log"
  else
    echo "$verdict"
  fi

  # LAGGING SEARCH BASE
  # Past 1,100 halves at a beat per cycle, with the base registers never written and with
  # SRCH_HALF written 0 late. The self-check leaves these runs out.
  if [ $self_check = 0 ]; then
    for mode in never late; do
      log=$build/$bench.base_$mode.log
      timeout 300 "$dir/tb" +base=$mode > "$log" 2>&1
      status=$?
      verdict=$(grep -E "^UNIT (PASS|FAIL)" "$log" | tail -1)
      if [ $status -ne 0 ] || [[ $verdict != "UNIT PASS"* ]]; then
        fail "$bench +base=$mode: exit $status, ${verdict:-no verdict} (see $log)"
        grep -m3 -E "MISMATCH|%Error" "$log"
      else
        echo "$verdict"
      fi
    done
  fi
fi

# SORTER RATE
# Needs no vectors. For the self-check every case runs at a bin width of one, which the
# sorter cannot take at a result per cycle and link, and the rate check must report it.
bench=tb_peak_sorter_rate
sources="$rtl/common/sram_wrap_256x32.sv $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $rtl/top/peak_sorter.sv"
dir=$build/$bench
rm -rf "$dir"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-INITIALDLY -DFUNCTIONAL --timescale 1ns/1ps \
     --top-module $bench -Mdir "$dir" -o tb -j $jobs \
     $common $sources "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1; then
  fail "$bench: build (see $build/$bench.build.log)"
else
  extra=""
  if [ $self_check = 1 ]; then
    extra=+width_one
  fi
  timeout 60 "$dir/tb" $extra +verilator+seed+$seed > "$build/$bench.log" 2>&1
  status=$?
  verdict=$(grep -E "^UNIT (PASS|FAIL)" "$build/$bench.log" | tail -1)
  if [ $self_check = 1 ]; then
    if [[ $verdict == "UNIT FAIL"* ]] && grep -q "MISMATCH .*offered cycles refused at bin width 1" "$build/$bench.log"; then
      echo "caught  $bench: $(grep -m1 "MISMATCH .*refused at bin width" "$build/$bench.log")"
    else
      fail "$bench: refused results at bin width 1 not reported (${verdict:-no verdict}, see $build/$bench.log)"
    fi
  elif [ $status -ne 0 ] || [[ $verdict != "UNIT PASS"* ]]; then
    fail "$bench: exit $status, ${verdict:-no verdict} (see $build/$bench.log)"
    grep -m3 -E "MISMATCH|%Error" "$build/$bench.log"
  else
    echo "$verdict"
  fi
fi

# SLICE RESET IN TEST MODE
# The self-check expects the synchronizer's delay in test mode as well.
bench=tb_slice_test_reset
sources="$(for file in clock_gate sync_2ff reset_sync sram_wrap_256x32 mbist_march mbist_engine; do echo $rtl/common/$file.sv; done)
  $(for file in correlator_lane slice_input energy_unit result_link srch_slice; do echo $rtl/slice/$file.sv; done)
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $root/tests/unit/sg13g2_slgcp_1.sv"
dir=$build/$bench
rm -rf "$dir"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-INITIALDLY -DFUNCTIONAL --timescale 1ns/1ps \
     --top-module $bench -Mdir "$dir" -o tb -j $jobs \
     $common $sources "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1; then
  fail "$bench: build (see $build/$bench.build.log)"
else
  extra=""
  if [ $self_check = 1 ]; then
    extra=+expect_sync
  fi
  timeout 60 "$dir/tb" $extra > "$build/$bench.log" 2>&1
  status=$?
  verdict=$(grep -E "^UNIT (PASS|FAIL)" "$build/$bench.log" | tail -1)
  if [ $self_check = 1 ]; then
    if [[ $verdict == "UNIT FAIL"* ]] && grep -q "MISMATCH test_mode 1" "$build/$bench.log"; then
      echo "caught  $bench: $(grep -m1 MISMATCH "$build/$bench.log")"
    else
      fail "$bench: wrong test-mode release not reported (${verdict:-no verdict}, see $build/$bench.log)"
    fi
  elif [ $status -ne 0 ] || [[ $verdict != "UNIT PASS"* ]]; then
    fail "$bench: exit $status, ${verdict:-no verdict} (see $build/$bench.log)"
    grep -m3 -E "MISMATCH|%Error" "$build/$bench.log"
  else
    echo "$verdict"
  fi
fi

# SLICE RESET WITH RESULTS WAITING
# Short core resets while the link holds a pass's results. The bench takes the committed
# vectors in both runs, because its self-check leaves out the first reset instead.
bench=tb_slice_reset_traffic  # same sources as the test-mode bench
dir=$build/$bench
rm -rf "$dir"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-INITIALDLY -DFUNCTIONAL --timescale 1ns/1ps \
     --top-module $bench -Mdir "$dir" -o tb -j $jobs \
     $common $sources "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1; then
  fail "$bench: build (see $build/$bench.build.log)"
else
  extra=""
  if [ $self_check = 1 ]; then
    extra=+self_check
  fi
  timeout 60 "$dir/tb" +cases="$root/tests/cases" +verilator+seed+$seed $extra > "$build/$bench.log" 2>&1
  status=$?
  verdict=$(grep -E "^UNIT (PASS|FAIL)" "$build/$bench.log" | tail -1)
  if [ $self_check = 1 ]; then
    if [[ $verdict == "UNIT FAIL"* ]] && grep -q "MISMATCH case 0: .* offered .* after the reset pin rose" "$build/$bench.log"; then
      echo "caught  $bench: $(grep -m1 MISMATCH "$build/$bench.log")"
    else
      fail "$bench: results after a skipped reset not reported (${verdict:-no verdict}, see $build/$bench.log)"
    fi
  elif [ $status -ne 0 ] || [[ $verdict != "UNIT PASS"* ]]; then
    fail "$bench: exit $status, ${verdict:-no verdict} (see $build/$bench.log)"
    grep -m3 -E "MISMATCH|%Error" "$build/$bench.log"
  else
    echo "$verdict"
  fi
fi

# SRAM FAULTS
# The whole searcher, with words of every SRAM model corrupted during MBIST. For the
# self-check one SRAM is left intact while its unit is still expected to fail.
bench=tb_sram_faults
sources="$(for file in clock_gate sync_2ff reset_sync sram_wrap_512x64 sram_wrap_256x32 sram_wrap_64x64 mbist_march mbist_engine; do echo $rtl/common/$file.sv; done)
  $(for file in correlator_lane slice_input energy_unit result_link srch_slice; do echo $rtl/slice/$file.sv; done)
  $(for file in sample_buffer grant_arbiter result_merge finger_datapath peak_sorter drc_estimator drc_relay ring_node config_regs jtag_tap top_mbist nanay_srch; do echo $rtl/top/$file.sv; done)
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $root/tests/unit/sg13g2_slgcp_1.sv $root/tb/jtag_driver.sv"
dir=$build/$bench
rm -rf "$dir"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-INITIALDLY -DFUNCTIONAL --timescale 1ns/1ps \
     --top-module $bench -Mdir "$dir" -o tb -j $jobs \
     $common $sources "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1; then
  fail "$bench: build (see $build/$bench.build.log)"
else
  extra=""
  if [ $self_check = 1 ]; then
    extra=+skip_fault=1
  fi
  timeout 120 "$dir/tb" $extra > "$build/$bench.log" 2>&1
  status=$?
  verdict=$(grep -E "^UNIT (PASS|FAIL)" "$build/$bench.log" | tail -1)
  if [ $self_check = 1 ]; then
    if [[ $verdict == "UNIT FAIL"* ]] && grep -q "MISMATCH .*MBIST_RES .*expected units" "$build/$bench.log"; then
      echo "caught  $bench: $(grep -m1 "MISMATCH .*MBIST_RES" "$build/$bench.log")"
    else
      fail "$bench: intact SRAM not reported (${verdict:-no verdict}, see $build/$bench.log)"
    fi
  elif [ $status -ne 0 ] || [[ $verdict != "UNIT PASS"* ]]; then
    fail "$bench: exit $status, ${verdict:-no verdict} (see $build/$bench.log)"
    grep -m3 -E "MISMATCH|%Error" "$build/$bench.log"
  else
    echo "$verdict"
  fi
fi

if [ $failures -ne 0 ]; then
  echo "unit tests: $failures failed"
  exit 1
fi
echo "unit tests: all passed"
