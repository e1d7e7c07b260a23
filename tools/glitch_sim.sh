#!/bin/bash
# Usage: tools/glitch_sim.sh timed|zero WORK RTL_LIST GATE_LIST [SDF] -- PLUSARGS
# Runs the glitch bench in poppy: the files of RTL_LIST go into library work, those of GATE_LIST
# into library gate, and the configuration glitch_cfg binds slice 1 to gate.
set -uo pipefail

mode=$1
work=$2
rtl_list=$3
gate_list=$4
shift 4
sdf=""
if [ "${1:-}" != "--" ]; then
  sdf=$1
  shift
fi
[ "${1:-}" = "--" ] && shift
poppy=${POPPY:-poppy}

# Both runs take the SRAMs' functional model, which the SDF times at its pins in the timed run.
# Negative limits make the cells' delayed data nets, and notifiers rest, so that a violation
# while the registers leave X at power-up leaves no X behind. The cell models' 10 ps precision
# would round every SDF delay, so all time is kept to 1 ps.
case $mode in
  timed)
    [ -f "$sdf" ] || { echo "glitch_sim: FAIL: no SDF for the timed run"; exit 1; }
    options=(-neg_tchk +no_notifier "-DGLITCH_SDF=\"$sdf\"") ;;
  zero)
    options=(-nospecify) ;;
  *)
    echo "glitch_sim: FAIL: mode $mode is neither timed nor zero"; exit 1 ;;
esac

cd "$work" && exec $poppy sim -DFUNCTIONAL --timescale-override 1ns/1ps --threads 1 --build-threads 1 --seed 1 \
  "${options[@]}" -work work -f "$rtl_list" -work gate -f "$gate_list" --top glitch_cfg "$@"
