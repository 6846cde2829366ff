#!/bin/sh
set -e

out=${EQUIV_BUILD:-build/ptw_slice_rtl_equiv}
mkdir -p $out/cosim
yosys -q -p "read_rtlil $out/gold_bb.il; read_rtlil $out/gate_bb.il; bwmuxmap; bmuxmap; demuxmap; opt_clean;
  write_verilog -noattr $out/cosim/pair.v"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module cosim_tb -O2 \
  --Mdir $out/cosim/obj $out/cosim/pair.v tests/equiv/cosim_tb.sv -o cosim > $out/cosim/build.log

# four mixes of fill rate and page spread, from quick answers to a full miss table
for seed in $(seq 101 ${LAST_SEED:-132}); do
  case $((seed % 4)) in
    0) mix="+fill_rate=45 +pages=24";;
    1) mix="+fill_rate=10 +pages=24";;
    2) mix="+fill_rate=3 +pages=60";;
    3) mix="+fill_rate=20 +pages=8";;
  esac
  $out/cosim/obj/cosim +seed=$seed $mix +cycles=${CYCLES:-2000000} | grep -A2 "^seed"
done | tee $out/cosim/batch.log
! grep -q "[1-9][0-9]* mismatching" $out/cosim/batch.log
