#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

level=${SCAN_LEVEL:-top}
simd_build=${SIMD_BUILD:-build/vrf_simd}
top_build=${TOP_BUILD:-build/vrf_top}
work=${SCAN_SIM:-build/scan_sim}
python=${PYTHON_EXE:-python3}
check_dir=$(dirname "$0")
start=$(date +%s)

fail() {
    echo "scan shift: FAIL $*"
    exit 1
}

elapsed() {
    echo "$(($(date +%s) - start)) s"
}

# Check the tools and the level
for tool in openroad iverilog vvp "$python"; do
    command -v "$tool" > /dev/null || fail "no $tool on the path"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
case $level in
    top) chains=172 ;;
    partition) chains=40 ;;
    *) fail "SCAN_LEVEL is $level, not top or partition" ;;
esac
mkdir -p "$work"

# Write the netlist of a database
write_netlist() {
    local odb=$1 verilog=$2
    echo "scan shift: writing $verilog from $odb"
    SCAN_ODB=$odb SCAN_VERILOG=$verilog openroad -no_init -exit -threads 1 \
        "$check_dir/scan_netlist.tcl" > "$verilog.log" 2>&1 || { tail -5 "$verilog.log"; fail "write_verilog of $odb"; }
}

# Take the stitched partition
report=$simd_build/reports/8_scan_chains.rpt
if [[ -n ${SCAN_PARTITION_NETLIST:-} ]]; then
    partition=$SCAN_PARTITION_NETLIST
    echo "scan shift: partition netlist $partition as given"
else
    [[ -f $simd_build/8_stitch.odb ]] || fail "no stitched partition $simd_build/8_stitch.odb"
    partition=$work/vrf_simd.v
    write_netlist "$simd_build/8_stitch.odb" "$partition"
fi
[[ -f $partition ]] || fail "no partition netlist $partition"
[[ -f $report ]] || fail "no stitch report $report"

# Take the newest routed or placed top, or its synthesized netlist
top=""
if [[ $level == top ]]; then
    if [[ -n ${SCAN_TOP_NETLIST:-} ]]; then
        top=$SCAN_TOP_NETLIST
        echo "scan shift: top netlist $top as given"
    else
        top_odb=$(ls -t "$top_build/final.odb" "$top_build/3_place.odb" "$top_build/3_1_global.odb" 2> /dev/null | head -1 || true)
        if [[ -n $top_odb ]]; then
            top=$work/vrf_top.v
            write_netlist "$top_odb" "$top"
        elif [[ -f $top_build/1_synth.v ]]; then
            top=$top_build/1_synth.v
            echo "scan shift: note: no placed vrf_top database, so the synthesized netlist $top is used, whose own chains are not stitched"
        else
            fail "no vrf_top database or netlist in $top_build"
        fi
    fi
    [[ -f $top ]] || fail "no top netlist $top"
fi

# Trace the chains in the netlists
echo "scan shift: tracing the chains ($(elapsed))"
trace_status=0
"$python" "$check_dir/scan_chains.py" trace --partition "$partition" --report "$report" \
    ${top:+--top "$top"} --out "$work/chains.txt" || trace_status=$?
[[ $trace_status -eq 0 || $trace_status -eq 2 ]] || fail "chain trace"
traced=$(($(wc -l < "$work/chains.txt") - 1))
[[ $traced -eq $chains ]] || fail "$traced chains in the netlist, expected $chains"
cycles=$("$python" "$check_dir/scan_chains.py" pattern --chains "$work/chains.txt" --out "$work/pattern.mem")

# Build the cell models
# The kit's models are RVT only, so each flavour gets a copy with its own names. The copies
# leave out the timing checks and the gates that only feed them, which the simulation ignores
# anyway, so the delayed pins of the checks become the pins themselves. The flop storage, a
# table evaluated at both clock edges with a second table for clock faults, becomes a register
# on the active edge, which takes a third off the simulation time. Every flop output is delayed
# by 50 ps, because the models have no delays and a flop behind a clock buffer or gate would
# otherwise take its neighbour's new value at the same edge.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work/cells"
for flavour in R L SL; do
    cat "$cells"/asap7sc7p5t_*.v "$cells/empty.v" \
        | awk '/\/\/ Timing/ {skip = 1} !skip {print} /endspecify/ {skip = 0}' \
        | sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e 's/delayed_//g' \
              -e '/^\s*altos_dff_err \(/d' \
              -e 's/^(\s*)altos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);/\1reg state;\n\1always @(posedge \3) state <= \4;\n\1assign \2 = state;/' \
              -e 's/^(\s*buf) \((QN?), /\1 #0.05 (\2, /' > "$work/cells/asap7_$flavour.v"
done
grep -q '#0.05 (QN, ' "$work/cells/asap7_L.v" || fail "no flop output found to delay in the cell models"
grep -q 'specify' "$work/cells/asap7_L.v" && fail "timing checks left in the cell models"
[[ $(awk '/^module SDF/,/^endmodule/' "$work/cells/asap7_L.v" | grep -c 'always @(posedge') -eq 8 ]] \
    || fail "not every scan flop model has its register"

# Compile
echo "scan shift: compiling $chains chains, $cycles clocks ($(elapsed))"
defines=(-DSCAN_CHAINS=$chains -DSCAN_CYCLES=$cycles "-DSCAN_PATTERN=\"$work/pattern.mem\""
         "-DSCAN_SAMPLES=\"$work/samples.txt\"")
[[ $level == top ]] && defines+=(-DSCAN_TOP)
rm -f "$work/samples.txt" "$work/scan_shift.vvp"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "${defines[@]}" \
    "$check_dir/scan_shift_tb.sv" "$work"/cells/asap7_*.v model/fakeram7_64x256.sv \
    model/fakeram7_256x32.sv "$partition" ${top:+"$top"} > "$work/compile.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$work/compile.log" | tail -20; fail "compile"; }

# Shift
echo "scan shift: simulating ($(elapsed))"
simulate_status=0
timeout 1800 vvp -n "$work/scan_shift.vvp" 2>&1 | tee "$work/simulate.log" | grep --line-buffered '^scan shift:' \
    || simulate_status=$?
[[ $simulate_status -eq 0 ]] || { tail -20 "$work/simulate.log"; fail "simulation stopped or timed out"; }
grep -q "^scan shift: $cycles of $cycles clocks" "$work/simulate.log" || fail "the simulation did not finish its clocks"
[[ -f $work/samples.txt ]] || fail "the simulation wrote no samples"

# Compare
echo "scan shift: comparing ($(elapsed))"
compare_status=0
"$python" "$check_dir/scan_chains.py" compare --chains "$work/chains.txt" --pattern "$work/pattern.mem" \
    --samples "$work/samples.txt" || compare_status=$?
echo "scan shift: done in $(elapsed)"
[[ $trace_status -eq 0 && $compare_status -eq 0 ]] || exit 1
