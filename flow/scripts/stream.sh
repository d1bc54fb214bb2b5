#!/usr/bin/env bash
# ============================================================================
# stream.sh : merge a level's DEF with the cell layouts into GDS
# ============================================================================
set -euo pipefail

level=$1
build=$BUILD/$level
platform=$FLOW_HOME/platforms/asap7

# LEF paths in the technology file count from the DEF's folder, so the file
# is written beside the DEF; elsewhere the GDS loses its vias with only a warning
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for tag in L R SL; do
    lefs+=("$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
    gds+=("$platform/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done
case $level in
    ldec_lane)
        lefs+=("$platform/lef/fakeram_256x64.lef")
        ;;
    ldec_top)
        lefs+=("$platform/lef/fakeram_256x128.lef")
        for block in ldec_lane ldec_recon; do
            lefs+=("$BUILD/$block/$block.lef")
            gds+=("$BUILD/$block/final.gds")
        done
        ;;
esac

"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$build/klayout.lyt" \
    --lef-files "${lefs[@]}" \
    --reference-dir "$build"

# The kit's fakeram macros have an abstract and no layout
export GDS_ALLOW_EMPTY='fakeram_.*'

klayout -zz \
    -rd design_name="$level" \
    -rd in_def="$build/final.def" \
    -rd in_files="${gds[*]}" \
    -rd seal_file="" \
    -rd out_file="$build/final.gds" \
    -rd tech_file="$build/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
