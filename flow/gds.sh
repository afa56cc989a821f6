#!/bin/sh
# GDS of a routed level
set -e
level=$1
shift
kit=$FLOW_HOME/platforms/asap7

# Name LEF paths from the DEF's own folder, which KLayout reads them from
build=$(readlink -f build/$level)
lefs="$kit/lef/asap7_tech_1x_201209.lef"
gds=""
for flavour in R L SL; do
  lefs="$lefs $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
  gds="$gds $kit/gds/asap7sc7p5t_28_${flavour}_220121a.gds"
done

# Take a kit macro's abstract, or a hardened level's routed abstract and layout
for master in "$@"; do
  if [ -f $kit/lef/$master.lef ]; then
    lefs="$lefs $kit/lef/$master.lef"
  else
    lefs="$lefs $(readlink -f build/$master/handoff/$master.lef)"
    gds="$gds $(readlink -f build/$master/6_final.gds)"
  fi
done
echo "writing $build/klayout.lyt"
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $kit/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files $lefs --reference-dir $build

# Stream the DEF with the cells' layouts
# The kit's SRAM macros have a LEF and no layout, so their cells stay empty,
# inside a hardened level too.
echo "streaming $build/6_final.gds"
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$level -rd in_def=$build/6_final.def \
  -rd in_files="$gds" -rd seal_file="" -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
