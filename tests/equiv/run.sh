#!/bin/sh
set -e

frozen=${FROZEN:-24610fc}
out=${EQUIV_BUILD:-build/ptw_slice_rtl_equiv}
root=$(pwd)
files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/ptw_slice.json"))["files"] if "clock_gate" not in f))')

mkdir -p $out/frozen
for file in $files; do
  git show $frozen:$file > $out/frozen/$(basename $file)
done

# flat designs without the SRAMs, the register node and the clock-gate cells, registers as ports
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
  python3 tests/equiv/cut_registers.py $out/${design}_bb.il $out/${design}_step.il $design
done

sh tests/equiv/step_chunks.sh $out
