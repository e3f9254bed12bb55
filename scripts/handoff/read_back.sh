#!/usr/bin/env bash
# Read-back of one level's hand-off views
set -uo pipefail

level=${HANDOFF_LEVEL:?}
out=${HANDOFF_DIR:?}/$level
work=$HANDOFF_DIR/work/$level
export HANDOFF_OUT=$out HANDOFF_WORK=$work
summary=$work/read_back.txt

# Withdraw the results of the last read-back
# A manifest stands only for views that were read back.
rm -f "$summary" "$out/manifest.json"
mkdir -p "$work/logs"
results=()
failures=0

# Run one check with its log and record its outcome
check() {
    local name=$1 done_line=$2
    shift 2
    local log=$work/logs/read_$name.log
    echo "read_back: $level $name"
    "$@" > "$log" 2>&1
    local code=$?
    if [ $code -eq 0 ] && grep -q "^$done_line" "$log"; then
        results+=("$name PASS $(grep -B1 "^$done_line" "$log" | head -1)")
    else
        tail -15 "$log"
        results+=("$name FAIL exit $code, see $log")
        failures=$((failures + 1))
    fi
}

# Check that every view is there
views=("$level.gds" "$level.lef" "$level.v" "${level}_pg.v" "${level}_clock_layers.rpt")
for corner in slow typical fast; do
    views+=("${level}_$corner.lib" "${level}_$corner.spef")
done
for file in $HANDOFF_SDC $HANDOFF_SDC_FILES; do
    views+=("$(basename "$file")")
done
for view in "${views[@]}"; do
    if [ ! -s "$out/$view" ]; then
        results+=("$view FAIL missing or empty")
        failures=$((failures + 1))
    fi
done

# Read the abstract and the timing models in OpenROAD
check views "read_views: abstract and timing models read" \
    openroad -no_init -exit -threads 1 scripts/handoff/read_views.tcl

# Read the layout in KLayout
check gds "read_gds: done" "$PYTHON_EXE" scripts/handoff/read_gds.py

# Read the netlist with each corner's parasitics and each mode's constraints in sta
for file in $HANDOFF_SDC; do
    name=$(basename "$file")
    mode=${name#"$level".}
    mode=${mode%.sdc}
    for corner in slow typical fast; do
        HANDOFF_CORNER=$corner HANDOFF_MODE=$mode HANDOFF_MODE_SDC=$out/$name \
            check "timing_${mode}_$corner" "read_timing: done" \
            sta -no_init -no_splash -exit scripts/handoff/read_timing.tcl
    done
done

# Time each corner's model against the level's own port timing
# The corner's session recorded the level's port timing; the verdict goes to the manifest.
for corner in slow typical fast; do
    HANDOFF_CORNER=$corner check "model_ports_$corner" "model_ports: done" \
        sta -no_init -no_splash -exit scripts/handoff/model_ports.tcl
done

# Read the netlist with supply pins in sta
check supply "read_supply: done" sta -no_init -no_splash -exit scripts/handoff/read_supply.tcl

# Read the clock layer report
# A report without its summary comes from a check that stopped early.
report=$out/${level}_clock_layers.rpt
verdict=$(grep -E "^clock_trunk_off_layer: .* (PASS|FAIL)$" "$report" 2>/dev/null)
if [ -n "$verdict" ] && grep -qE "^clock_layers: ([0-9]+ failure\(s\)|all figures within their limits)$" "$report"; then
    results+=("clock_layers PASS report read, verdict ${verdict##* }: $verdict")
else
    results+=("clock_layers FAIL report incomplete, see $report")
    failures=$((failures + 1))
fi

# Summarize
echo
echo "read_back: $level summary"
printf '%s\n' "${results[@]}"
if [ $failures -ne 0 ]; then
    echo "read_back: $level: $failures failure(s)"
    exit 1
fi
printf '%s\n' "${results[@]}" > "$summary"
echo "read_back: $level: every view read"
