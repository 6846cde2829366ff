#!/bin/bash
# Flat timing of the top with its eight slices, one session for each mode
# and corner. FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF,
# FLAT_SLICE_SPEF and FLAT_SDC replace the final files (flat_load.tcl).
set -u
cd "$(dirname "$0")/.."
out=${FLAT_OUT:-build/scripts/flat_timing}
modes=${FLAT_MODES:-func shift capture}
corners=${FLAT_CORNERS:-slow fast}
rm -rf "$out"
mkdir -p "$out"

failed=0
for mode in $modes; do
  for corner in $corners; do
    scripts/flat_session.sh scripts/flat_timing.tcl $mode $corner "$out" || failed=1
  done
done

# one line for each session
{
  printf "%-8s %-6s %14s %14s  %s\n" mode corner "setup WNS (ps)" "hold WNS (ps)" verdict
  for mode in $modes; do
    for corner in $corners; do
      report=$out/${mode}_${corner}.txt
      setup=$(awk '$1 == "setup" && NF == 4 {print $2}' "$report" 2>/dev/null)
      hold=$(awk '$1 == "hold" && NF == 4 {print $2}' "$report" 2>/dev/null)
      verdict=$(grep -qs "^PASS $mode $corner$" "$report" && echo PASS || echo FAIL)
      printf "%-8s %-6s %14s %14s  %s\n" $mode $corner "${setup:--}" "${hold:--}" $verdict
    done
  done
} > "$out/summary.txt"
cat "$out/summary.txt"

if [ $failed -ne 0 ]; then
  echo "flat timing: FAIL"
  exit 1
fi
echo "flat timing: PASS"
