#!/bin/sh
set -e

frozen=${FROZEN:-24610fc}
out=${EQUIV_BUILD:-build/ptw_slice_rtl_equiv}
root=$(pwd)
files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/ptw_slice.json"))["files"] if "clock_gate" not in f))')

mkdir -p $out/frozen $out/lemmas $out/checks
for file in $files; do
  git show $frozen:$file > $out/frozen/$(basename $file)
done

# flat designs without the SRAMs, the register node and the clock-gate cells
for design in gold gate; do
  sources=""
  for file in $files; do
    if [ $design = gold ]; then
      sources="$sources $out/frozen/$(basename $file)"
    else
      sources="$sources $root/$file"
    fi
  done
  yosys -q -p "read_slang tests/equiv/stubs.sv $sources --top ptw_slice --blackboxed-module ptw_slice_regs;
    hierarchy -top ptw_slice; proc; chformal -remove; memory_map; opt_clean; write_rtlil $out/${design}_flat.il"
  python3 tests/equiv/cut_blackboxes.py $out/${design}_flat.il $out/${design}_bb.il $design
done

# Two signals of the frozen design are proved equal to the new design's first, each with the signal
# cut, and then given to the solver in the other checks. They are the allocation request and the
# bypass hit, which the new design forms without the arriving fill's compare. Each lane is split on
# whether the arriving fill carries its key, since the solver does not find that split itself.
python3 tests/equiv/cut_registers.py $out/gold_bb.il $out/lemmas/gold_step.il gold u_miss_table.lane_request
python3 tests/equiv/cut_registers.py $out/gate_bb.il $out/lemmas/gate_step.il gate u_miss_table.lane_request
: > $out/results.log
for lane in 0 1 2 3; do
  for relation in eq ne; do
    STEM=lane${lane}_$relation sh tests/equiv/step_list.sh $out/lemmas 0 1 --select=cut_driver --no-facts \
      --bit=$lane --arrival=$lane:$relation | tee -a $out/results.log
  done
done
mkdir -p $out/lemmas/found
python3 tests/equiv/cut_registers.py $out/gold_bb.il $out/lemmas/found/gold_step.il gold u_miss_table.lane_found=lane_found
python3 tests/equiv/cut_registers.py $out/gate_bb.il $out/lemmas/found/gate_step.il gate lane_found=lane_found
for lane in 0 1 2 3; do
  for relation in eq ne; do
    STEM=lane${lane}_$relation sh tests/equiv/step_list.sh $out/lemmas/found 0 1 --select=cut_driver --no-facts \
      --bit=$lane --arrival=$lane:$relation | tee -a $out/results.log
  done
done

# every other check, with both signals observed
for design in gold gate; do
  python3 tests/equiv/cut_registers.py $out/${design}_bb.il $out/checks/${design}_step.il $design \
    +u_miss_table.lane_request +u_fill_queue.lane_found
done
others='--select=^(?!.*probe_data_q)'
total=$(python3 tests/equiv/step_top.py $out/checks/gold_step.il $out/checks/gate_step.il $out/checks/all.sv "$others" \
  | sed 's/.* \([0-9]*\) checked/\1/')
first=0
while [ $first -lt $total ]; do
  echo $first
  first=$((first + 20))
done | xargs -P ${JOBS:-4} -I FIRST sh -c \
  "STEM=rest_FIRST sh tests/equiv/step_list.sh $out/checks FIRST \$((FIRST + 20)) --assume-observed '$others'" \
  | tee -a $out/results.log

# each replay probe's data, split on whether the arriving fill carries its lane's key
for lane in 0 1 2 3; do
  for entry in $(seq 0 11); do
    for relation in eq ne; do
      echo "$lane $entry $relation"
    done
  done
done | xargs -P ${JOBS:-4} -L 1 sh -c "STEM=probe_\$0_\$1_\$2 sh tests/equiv/step_list.sh $out/checks 0 1 \
  --assume-observed \"--select=g_entry\\[\$1\\]\\.g_probe\\[\$0\\]\\.probe_data_q\" --arrival=\$0:\$2" \
  | tee -a $out/results.log
! grep -q -v "proved" $out/results.log
