#!/bin/bash
# usage: flat_session.sh SCRIPT MODE CORNER OUT
# One OpenSTA session on the flat top (flat_load.tcl) that runs SCRIPT,
# writes its reports to OUT and its log to OUT/logs, and prints the
# session's PASS and FAIL lines.
set -u
cd "$(dirname "$0")/.."
script=$1
mode=$2
corner=$3
out=$4
threads=${FLAT_THREADS:-2}
minutes=${FLAT_MINUTES:-60}
# A flat session takes a few GB. One that runs away (a clock with
# nanoseconds of latency did) is stopped here rather than by the kernel.
memory_kb=$(( ${FLAT_MEMORY_GB:-20} * 1024 * 1024 ))

command -v sta > /dev/null || { echo "FAIL $mode $corner: sta is not installed"; exit 1; }
mkdir -p "$out/logs"
log=$out/logs/$(basename "$script" .tcl)_${mode}_${corner}.log
(
  ulimit -v $memory_kb
  export SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$out
  timeout ${minutes}m sta -no_splash -no_init -threads $threads -exit "$script"
) > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"
if [ $status -ne 0 ]; then
  grep -q '^FAIL ' "$log" || echo "FAIL $mode $corner: sta stopped with status $status (see $log)"
  exit 1
fi
if ! grep -q '^PASS ' "$log"; then
  echo "FAIL $mode $corner: no verdict in $log"
  exit 1
fi
