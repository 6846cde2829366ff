#!/bin/sh

folder=$1
first=$2
last=$3
shift 3
stem=$folder/${STEM:-list_$first}
python3 tests/equiv/step_top.py $folder/gold_step.il $folder/gate_step.il $stem.sv $first:$last "$@" > /dev/null
if timeout ${LIMIT:-2400} yosys -q -l $stem.log -p "read_rtlil $folder/gold_step.il; read_rtlil $folder/gate_step.il;
    read_verilog -sv -formal $stem.sv; prep -top equiv_step; flatten; chformal -lower;
    opt -full; opt_clean; sat -prove-asserts -set-assumes -verify" > /dev/null 2>&1; then
  echo "checks $first to $last $*: proved"
elif grep -q "model found: FAIL" $stem.log; then
  echo "checks $first to $last: counterexample, see $stem.log"
else
  echo "checks $first to $last $*: undecided"
fi
