#!/bin/sh
# March FD on all eight SRAMs of the slice's final netlist, started and read
# over the ring. BIST_FAULT=MACRO:ROW:BIT:VALUE plants a stuck read bit in
# one SRAM model.
set -u
cd "$(dirname "$0")/.."

netlist=${BIST_NETLIST:-build/ptw_slice/6_final.v}
out=${BIST_OUT:-build/checks/bist}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out/cells" || exit 1

fail() {
  echo "bist: FAIL, $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
test -s "$netlist" || fail "no netlist $netlist"

fault=
if [ -n "${BIST_FAULT:-}" ]; then
  echo "$BIST_FAULT" | grep -Eq '^[0-7]:[0-9]+:[0-9]+:[01]$' || fail "BIST_FAULT $BIST_FAULT is not MACRO:ROW:BIT:VALUE"
  fault=$(echo "$BIST_FAULT" | awk -F: '{ printf "+fault_macro=%d +fault_row=%d +fault_bit=%d +fault_value=%d", $1, $2, $3, $4 }')
fi

# cell models
# The kit's models cover RVT only. Run-time copies rename them for LVT and
# SLVT, keep one copy of the shared primitives, and give the flops' QN
# 50 ps of delay, so that a flop behind a clock gate still takes its D from
# before the edge.
for name in AO INVBUF OA SIMPLE SEQ; do
  test -s "$(ls "$kit"/asap7sc7p5t_${name}_RVT_TT_*.v 2> /dev/null | head -1)" || fail "no $name models in $kit"
done
cat "$kit"/asap7sc7p5t_*_RVT_TT_*.v |
  awk '/^primitive/ { keep = !($2 in seen); seen[$2] = 1 } keep { print } /^endprimitive/ { keep = 0 }' \
  > "$out/cells/primitives.v"
for vt in R L SL; do
  for name in AO INVBUF OA SIMPLE SEQ; do
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$kit"/asap7sc7p5t_${name}_RVT_TT_*.v |
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' \
      > "$out/cells/${name}_$vt.v"
  done
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/empty.v" > "$out/cells/empty_$vt.v"
done
grep -q 'buf #0.05 (QN' "$out/cells/SEQ_L.v" || fail "the flop models changed, QN delay not set"

# simulation
iverilog -g2012 -o "$out/bist.vvp" -s ptw_slice_bist_tb \
  tb/ptw_fault_pkg.sv tb/fakeram7_128x64.sv "$out/cells/primitives.v" \
  "$out"/cells/[A-Z]*.v "$out"/cells/empty_*.v "$netlist" tests/bist/ptw_slice_bist_tb.sv \
  > "$out/build.log" 2>&1 || fail "the netlist does not build (see $out/build.log)"

timeout 900 vvp -n "$out/bist.vvp" $fault > "$out/bist.log" 2>&1
status=$?
grep '^bist:' "$out/bist.log"
[ $status -eq 0 ] || fail "the simulation stopped with status $status (see $out/bist.log)"
grep -q '^bist: PASS, 8 macros$' "$out/bist.log" || exit 1
