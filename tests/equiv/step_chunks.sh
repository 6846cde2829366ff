#!/bin/sh
set -e

chunk=${CHUNK:-25}
jobs=${JOBS:-4}
total=$(python3 tests/equiv/step_top.py $1/gold_step.il $1/gate_step.il $1/step_top.sv | sed 's/.* \([0-9]*\) checked/\1/')

# each chunk keeps every assumed fact and only the cones of its own checks
first=0
while [ $first -lt $total ]; do
  echo $first
  first=$((first + chunk))
done | xargs -P $jobs -I FIRST sh -c "
  last=\$((FIRST + $chunk))
  python3 tests/equiv/step_top.py $1/gold_step.il $1/gate_step.il $1/step_FIRST.sv FIRST:\$last > /dev/null
  if yosys -q -l $1/step_FIRST.log -p 'read_rtlil $1/gold_step.il; read_rtlil $1/gate_step.il;
      read_verilog -sv -formal $1/step_FIRST.sv; prep -top equiv_step; flatten; chformal -lower;
      opt -full; opt_clean; sat -prove-asserts -set-assumes -verify' > /dev/null 2>&1; then
    echo \"checks FIRST to \$last: proved\"
  else
    echo \"checks FIRST to \$last: not proved, see $1/step_FIRST.log\"
  fi" | tee $1/chunks.log
! grep -q "not proved" $1/chunks.log
