#!/usr/bin/env bash
# Hand-off views of one level
set -euo pipefail

level=${HANDOFF_LEVEL:?}
out=${HANDOFF_DIR:?}/$level
work=$HANDOFF_DIR/work/$level
threads=${HANDOFF_THREADS:-4}
export HANDOFF_OUT=$out HANDOFF_WORK=$work

# Run one OpenROAD session with its log
run_openroad() {
    local name=$1 script=$2
    echo "handoff: $level $name"
    if ! openroad -no_init -exit -threads "$threads" "$script" > "$work/logs/$name.log" 2>&1; then
        tail -30 "$work/logs/$name.log"
        echo "handoff: $level $name failed, see $work/logs/$name.log"
        exit 1
    fi
}

# Start from empty folders
# Views of an earlier hand-off must not outlive a failed one.
rm -rf "${out:?}" "${work:?}"
mkdir -p "$out" "$work/logs"

# Check the inputs
for file in "$HANDOFF_ODB" "$HANDOFF_GDS" $HANDOFF_SDC $HANDOFF_SDC_FILES; do
    if [ ! -s "$file" ]; then
        echo "handoff: $level input $file is missing or empty"
        exit 1
    fi
done

# Copy the layout
echo "handoff: $level copying $HANDOFF_GDS"
cp "$HANDOFF_GDS" "$out/$level.gds"

# Copy the mode constraints and the files they source
# The SDCs source their support files from their own folder, so all land in one folder.
for file in $HANDOFF_SDC $HANDOFF_SDC_FILES; do
    name=$(basename "$file")
    if [ -e "$out/$name" ]; then
        echo "handoff: $level has two constraint files named $name"
        exit 1
    fi
    cp "$file" "$out/$name"
done
for file in $HANDOFF_SDC; do
    name=$(basename "$file")
    mode=${name#"$level".}
    mode=${mode%.sdc}
    if [ "$name" != "$level.$mode.sdc" ] || [ -z "$mode" ] || [[ $mode == *.* ]]; then
        echo "handoff: constraint file $name is not named $level.MODE.sdc"
        exit 1
    fi
    echo "handoff: $level mode $mode from $file"
done
copies=()
for file in $HANDOFF_SDC_FILES; do
    copies+=("$out/$(basename "$file")")
done
export HANDOFF_SDC_FILES="${copies[*]}"

# Write the abstract and the netlists
run_openroad physical scripts/handoff/physical.tcl

# Write each corner's parasitics and timing model in a session of its own
# The timing model is written from the first mode's constraints. write_timing_model's model goes
# to the work folder, and the hand-off's model is generated from it and the port timing that the
# session recorded.
sdc_files=($HANDOFF_SDC)
model_sdc=$out/$(basename "${sdc_files[0]}")
for corner in slow typical fast; do
    HANDOFF_CORNER=$corner HANDOFF_MODEL_SDC=$model_sdc run_openroad "corner_$corner" scripts/handoff/corner.tcl
    echo "handoff: $level model_arcs_$corner"
    if ! HANDOFF_CORNER=$corner "$PYTHON_EXE" scripts/handoff/model_arcs.py > "$work/logs/model_arcs_$corner.log" 2>&1; then
        tail -30 "$work/logs/model_arcs_$corner.log"
        echo "handoff: $level model_arcs_$corner failed, see $work/logs/model_arcs_$corner.log"
        exit 1
    fi
    grep "^model_arcs: .* shifted" "$work/logs/model_arcs_$corner.log"
done

# Report the clock layers
# The report is a view. Its verdict goes to the manifest, so a failing figure does not stop here.
echo "handoff: $level clock layers"
report=$out/${level}_clock_layers.rpt
clock_settings=(CHECK_ODB="$HANDOFF_ODB" CHECK_LEVEL="${HANDOFF_CLOCK_LEVEL:-$level}")
if [ -n "${HANDOFF_CLOCK_LAYERS:-}" ]; then
    clock_settings+=(CLOCK_LAYERS="$HANDOFF_CLOCK_LAYERS")
fi
set +e
env "${clock_settings[@]}" openroad -no_init -exit -threads 1 scripts/check/clock_layers.tcl > "$report" 2>&1
code=$?
set -e
echo "handoff: $level clock layer check exited with $code"
grep -E "^clock_(trunk_off_layer|pin_access|layers: [0-9]+ failure|layers: all figures)" "$report" || true

echo "handoff: $level views written to $out"
