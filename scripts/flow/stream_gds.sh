#!/usr/bin/env bash
# vrf_simd GDS from the final DEF
set -euo pipefail

build=${SIMD_BUILD:-build/vrf_simd}
platform=$FLOW_HOME/platforms/asap7
work=$build/gds
mkdir -p "$work"

# Give KLayout a technology whose LEF paths hold from this folder
cp "$platform/lef/asap7_tech_1x_201209.lef" "$work/klayout_tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$work/klayout.lyt" \
    --lef-files "$work/klayout_tech.lef" \
        "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
        "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
        "$platform/lef/fakeram7_64x256.lef" \
    --reference-dir "$build"

# Merge the cell layouts
# The kit has no layout for the SRAM, so its cells are left as abstracts.
echo "stream_gds: writing $build/final.gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=vrf_simd \
    -rd in_def="$build/final.def" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file="" \
    -rd out_file="$build/final.gds" \
    -rd tech_file="$work/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/logs/11_gds.log"
if grep -q "^\[ERROR\]" "$build/logs/11_gds.log"; then
    echo "stream_gds: errors in the merge"
    exit 1
fi
echo "stream_gds: done"
