#!/usr/bin/env bash
# Flat timing check of vrf_top

set -u
cd "$(dirname "$0")/../.."

# Inputs
# ASAP7 has one set of extraction rules, so both corners read the same SPEF by default.
export TOP_NETLIST=${TOP_NETLIST:-build/vrf_top/final.v}
export TOP_SPEF_SLOW=${TOP_SPEF_SLOW:-build/vrf_top/final.spef}
export TOP_SPEF_FAST=${TOP_SPEF_FAST:-build/vrf_top/final.spef}
export SIMD_NETLIST=${SIMD_NETLIST:-build/vrf_simd/final.v}
export SIMD_SPEF_SLOW=${SIMD_SPEF_SLOW:-build/vrf_simd/final.spef}
export SIMD_SPEF_FAST=${SIMD_SPEF_FAST:-build/vrf_simd/final.spef}

# Design and limits
export FLAT_TOP=${FLAT_TOP:-vrf_top}
export FLAT_INSTANCES=${FLAT_INSTANCES:-"u_simd0 u_simd1 u_simd2 u_simd3"}
export FLAT_MEMORIES=${FLAT_MEMORIES:-"fakeram7_64x256 fakeram7_256x32"}
export FLAT_PARTITION_MEMORIES=${FLAT_PARTITION_MEMORIES:-fakeram7_64x256}
export FLAT_CONTROL_ROOT=${FLAT_CONTROL_ROOT:-"*u_clock_mux"}
export FLAT_PHYSICAL_CELLS=${FLAT_PHYSICAL_CELLS:-"TAPCELL_* DECAP* FILLER*"}
export FLAT_CORE_LIMIT=${FLAT_CORE_LIMIT:-595}
export FLAT_CONTROL_LIMIT=${FLAT_CONTROL_LIMIT:-700}
export FLAT_SKEW_LIMIT=${FLAT_SKEW_LIMIT:-100}
export FLAT_THREADS=${FLAT_THREADS:-3}
export FLAT_OUT=${FLAT_OUT:-build/flat}
export FLAT_PARASITICS=${FLAT_PARASITICS:-stitched}
sdc_prefix=${FLAT_SDC_PREFIX:-constraints/vrf_top}
modes=${FLAT_MODES:-"func shift"}
corners=${FLAT_CORNERS:-"slow fast"}

status=0

# Stitch the parasitics of each corner
for corner in $corners; do
  spef_top=TOP_SPEF_${corner^^}
  spef_simd=SIMD_SPEF_${corner^^}
  stitched=$FLAT_OUT/parasitics/$corner.spef
  rm -f "$stitched"
  if [ "$FLAT_PARASITICS" != stitched ]; then
    continue
  fi
  if [ ! -r "${!spef_top}" ] || [ ! -r "${!spef_simd}" ]; then
    echo "flat timing: $corner parasitics missing, not stitched"
    continue
  fi
  mkdir -p "$FLAT_OUT/parasitics"
  echo "flat timing: stitching $corner parasitics"
  if ! python3 scripts/check/stitch_spef.py --top "${!spef_top}" --partition "${!spef_simd}" \
       --instances $FLAT_INSTANCES --output "$stitched"; then
    echo "flat timing: stitching $corner parasitics failed"
    rm -f "$stitched"
    status=1
  fi
done

# Time each mode and corner in its own session
for mode in $modes; do
  for corner in $corners; do
    run=$FLAT_OUT/$mode/$corner
    rm -rf "$run"
    mkdir -p "$run"
    spef_top=TOP_SPEF_${corner^^}
    spef_simd=SIMD_SPEF_${corner^^}
    command=(env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc_prefix.$mode.sdc
             TOP_SPEF=${!spef_top} PARTITION_NETLIST=$SIMD_NETLIST PARTITION_SPEF=${!spef_simd}
             STITCHED_SPEF=$FLAT_OUT/parasitics/$corner.spef
             sta -no_init -no_splash -exit scripts/check/flat_timing.tcl)
    echo "flat timing: $mode $corner"
    echo "  ${command[*]}"
    "${command[@]}" 2>&1 | tee "$run/sta.log" | grep --line-buffered -E "^\[flat |^$mode +$corner "
    code=${PIPESTATUS[0]}
    if [ $code -ne 0 ]; then
      status=1
    fi
    if ! grep -q "^$mode $corner complete" "$run/summary.txt" 2>/dev/null; then
      printf "%-5s %-4s %-26s %12s  %-10s %-4s %s\n" $mode $corner session "code $code" \
        complete FAIL "stopped early, see $run/sta.log" | tee -a "$run/summary.txt"
      status=1
    elif grep -q ' FAIL ' "$run/summary.txt"; then
      status=1
    fi
  done
done

# Summary
echo
echo "flat timing summary"
summaries=()
for mode in $modes; do
  for corner in $corners; do
    summaries+=("$FLAT_OUT/$mode/$corner/summary.txt")
  done
done
grep -hv ' complete$' "${summaries[@]}" 2>/dev/null
failed=$(cat "${summaries[@]}" 2>/dev/null | grep -c ' FAIL ')
passed=$(cat "${summaries[@]}" 2>/dev/null | grep -c ' PASS ')
echo "flat timing: $passed passed, $failed failed"
if [ $status -ne 0 ]; then
  echo "flat timing: FAIL"
else
  echo "flat timing: PASS"
fi
exit $status
