#!/bin/bash
set -euo pipefail

def_file=$1
gds_file=$2
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
work_dir=$(dirname "$gds_file")/gds
mkdir -p "$work_dir"

# TECHNOLOGY FILE
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is
# written for that folder. A DEF read with LEF paths that miss loses its vias with
# only a warning.
lefs=("$PLATFORM_DIR"/lef/asap7_tech_1x_201209.lef)
for vt in R L SL; do
  lefs+=("$PLATFORM_DIR"/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef)
done
lefs+=("$PLATFORM_DIR"/lef/fakeram7_256x256.lef "$PLATFORM_DIR"/lef/fakeregfile_128x64.lef)

python3 "$FLOW_HOME"/util/generate_klayout_tech.py \
  --template "$PLATFORM_DIR"/KLayout/asap7.lyt \
  --output "$work_dir"/asap7.lyt \
  --lef-files "${lefs[@]}" \
  --reference-dir "$(dirname "$def_file")"

# MERGE
# The memory macros have no layout in the kit; they stay empty cells.
cells=""
for vt in R L SL; do
  cells="$cells $PLATFORM_DIR/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name=aosta_pbuf \
  -rd in_def="$def_file" \
  -rd in_files="$cells" \
  -rd seal_file="" \
  -rd out_file="$gds_file" \
  -rd tech_file="$work_dir"/asap7.lyt \
  -rd layer_map="" \
  -r "$FLOW_HOME"/util/def2stream.py > "$work_dir"/merge.log 2>&1 || { tail -20 "$work_dir"/merge.log; exit 1; }

if grep -q '^\[ERROR\]' "$work_dir"/merge.log; then
  grep '^\[ERROR\]' "$work_dir"/merge.log | head
  rm -f "$gds_file"
  exit 1
fi
grep -c 'WARNING' "$work_dir"/merge.log | sed 's/^/merge warnings: /'
