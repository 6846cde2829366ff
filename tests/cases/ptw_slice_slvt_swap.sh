#!/bin/sh
# Copies a slice netlist with every LVT logic cell swapped for its SLVT
# twin, which takes the SLVT share well past 32%. Tap cells keep theirs.
set -eu
test -s "$1"
sed -E '/^ *TAPCELL_/! s/^( *[A-Za-z0-9_]+)_ASAP7_75t_L /\1_ASAP7_75t_SL /' "$1" > "$2"
grep -q '_ASAP7_75t_SL ' "$2"
