#!/bin/sh
# Every chain of the netlist must return a shifted stream after as many
# cycles as the stitched chain holds flops. SCAN_DESIGN is ptw_slice (its
# eight chains) or ptw_top (the top's own chains 64 to 71, around empty
# slices). SCAN_NETLIST takes a netlist in place of the one written from
# SCAN_DB.
set -u
cd "$(dirname "$0")/.."

design=${SCAN_DESIGN:-ptw_slice}
case $design in
  ptw_slice)
    db=${SCAN_DB:-build/ptw_slice/3_place.odb}
    testbench=tests/scan/scan_shift_tb.sv
    top=scan_shift_tb
    first=0
    ;;
  ptw_top)
    db=${SCAN_DB:-build/ptw_top/6_final.odb}
    testbench=tests/scan/top_scan_shift_tb.sv
    top=top_scan_shift_tb
    first=64
    ;;
  *)
    echo "scan shift: FAIL, unknown design $design"
    exit 1
    ;;
esac
chains=${SCAN_CHAINS:-build/$design/reports/scan_chains.txt}
out=${SCAN_OUT:-build/$design/scan}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out/cells" || exit 1

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
test -s "$chains" || fail "no chain report $chains"

# netlist
if [ -z "${SCAN_NETLIST:-}" ]; then
  test -s "$db" || fail "no database $db"
  netlist=$out/$design.v
  SCAN_DB=$db SCAN_NETLIST=$netlist openroad -no_splash -exit -threads 1 \
    -log "$out/write_netlist.log" tests/scan/write_netlist.tcl > /dev/null ||
    fail "write_verilog failed (see $out/write_netlist.log)"
else
  netlist=$SCAN_NETLIST
fi
test -s "$netlist" || fail "no netlist $netlist"

# cell models
# The kit's models cover RVT only. Run-time copies rename them for LVT and
# SLVT, keep one copy of the shared primitives, and give the flops' QN
# 50 ps of delay: with none, a flop behind a clock gate sees its clock
# after its neighbour's QN has changed and takes the new bit.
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

# empty slices for the top, from the slice's port list
shells=
if [ "$design" = ptw_top ]; then
  shells=$out/ptw_slice_shell.v
  awk '/^module ptw_slice/ { keep = 1 } keep { print } keep && /^\);/ { print "endmodule"; exit }' \
    rtl/ptw_slice.sv > "$shells"
  grep -q '^endmodule' "$shells" || fail "no port list of ptw_slice in rtl/ptw_slice.sv"
fi

# simulation
iverilog -g2012 -o "$out/scan_shift.vvp" -s $top \
  tb/ptw_fault_pkg.sv tb/fakeram7_128x64.sv "$out/cells/primitives.v" \
  "$out"/cells/[A-Z]*.v "$out"/cells/empty_*.v $shells "$netlist" $testbench \
  > "$out/build.log" 2>&1 || fail "the netlist does not build (see $out/build.log)"

lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $3 }' "$chains")
timeout 900 vvp -n "$out/scan_shift.vvp" $lengths > "$out/scan_shift.log" 2>&1
status=$?
grep '^chain\|chains failed\|FAIL' "$out/scan_shift.log"
[ $status -eq 0 ] || fail "the simulation stopped with status $status (see $out/scan_shift.log)"

passed=0
for chain in $(seq $first $((first + 7))); do
  grep -q "^chain $chain .*: PASS" "$out/scan_shift.log" && passed=$((passed + 1))
done
failed=$(grep -c 'FAIL' "$out/scan_shift.log")
[ "$failed" -eq 0 ] && [ "$passed" -eq 8 ] || fail "$passed of 8 chains passed"
echo "scan shift: PASS, 8 chains of $design"
