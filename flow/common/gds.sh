#!/usr/bin/env bash
# usage: gds.sh DESIGN DEF OUT_GDS WORK_DIR
# EXTRA_LEFS and EXTRA_GDS add hardened blocks' views to the merge.
set -euo pipefail
design=$1
def=$2
out=$3
work=$4
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$work"

# technology file
# KLayout finds the LEFs relative to the DEF's folder, so the .lyt is
# written for that folder; streamed from elsewhere the vias are lost.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
lefs+=("$platform/lef/fakeram7_128x64.lef")
for lef in ${EXTRA_LEFS:-}; do
  lefs+=("$lef")
done
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$work/$design.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$(dirname "$def")"

# merge
# The SRAM has no layout in the kit, only its LEF: its cell stays empty.
gds=""
for vt in L R SL; do
  gds+=" $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
gds+=" ${EXTRA_GDS:-}"
GDS_ALLOW_EMPTY='fakeram7_128x64' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$def" \
  -rd in_files="$gds" \
  -rd seal_file="" \
  -rd out_file="$work/$design.gds" \
  -rd tech_file="$work/$design.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" > "$work/merge.log" 2>&1 || {
    tail -20 "$work/merge.log"
    exit 1
  }
if grep -q "ERROR" "$work/merge.log"; then
  grep "ERROR" "$work/merge.log" | head -20
  exit 1
fi
mv "$work/$design.gds" "$out"
