#!/usr/bin/env bash
# Proofs of the surviving mutants

set -euo pipefail
cd "$(dirname "$0")/../.."

work=${CHECK_DIR:-build/checks/mutant_survivors}
python=${PYTHON_EXE:-python3}
start=$SECONDS
failures=0

fail() {
  echo "mutant_survivors: FAIL: $*"
  exit 1
}

# Check the inputs
for file in designs/vrf_top.json designs/vrf_simd.json scripts/check/mutant_boxes.v \
            scripts/check/net_readers.py scripts/check/store_handshake_proof.sv \
            scripts/check/store_mask_proof.sv scripts/check/stop_mark.sh scripts/check/stop_mark_tb.sv; do
  [[ -s $file ]] || fail "missing input $file"
done
for tool in yosys sby yosys-abc "$python"; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
rm -rf "$work"
mkdir -p "$work"

# Flatten a level and cut what clk does not clock
# The RTL is read as the sign-off mutant check reads it. Undefined mux inputs are resolved with
# opt_expr -mux_undef, as synthesis does, so that the proofs never see a free choice there.
prepare() {
  local level=$1
  local files
  files=$("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
          "designs/$level.json")
  cat > "$work/$level.ys" <<END
read_verilog -sv -lib scripts/check/mutant_boxes.v
read_slang --top $level --single-unit --ignore-timing --ignore-assertions -Irtl $files
proc
flatten
tribuf
opt_expr -mux_undef -mux_bool
opt_clean
write_json $work/$level.json
cutpoint -blackbox
select -set clocked w:clk %x1:+[CLK] t:\$dff %i
cutpoint t:\$dff @clocked %d
write_rtlil $work/$level.il
END
  yosys -q -l "$work/$level.log" "$work/$level.ys" > /dev/null || fail "yosys could not read $level, see $work/$level.log"
  echo "mutant_survivors: $level flattened, registers off clk, macros and kit cells cut"
}

# Check who reads a mutated net
readers() {
  local name=$1
  shift
  if "$python" scripts/check/net_readers.py "$@" > "$work/$name.txt"; then
    echo "mutant_survivors: $name: PASS"
  else
    echo "mutant_survivors: $name: FAIL"
    failures=$((failures + 1))
  fi
  sed 's/^/    /' "$work/$name.txt"
}

# Run one proof and compare its result with the expected one
prove() {
  local name=$1 level=$2 wrapper=$3 parameter=$4 value=$5 engine=$6 expect=$7
  shift 7
  local module
  module=$(basename "$wrapper" .sv)
  local mode="mode prove"
  [[ $engine == "abc bmc3" ]] && mode=$'mode bmc\ndepth 60'
  cat > "$work/$name.sby" <<END
[options]
$mode
timeout 3600

[engines]
$engine

[script]
read_rtlil $level.il
expose $*
read_verilog -formal -sv $(basename "$wrapper")
chparam -set $parameter $value $module
hierarchy -top $module
proc
flatten
setundef -undriven -anyseq
opt_clean

[files]
$PWD/$work/$level.il
$PWD/$wrapper
END
  local begin=$SECONDS
  sby -f "$work/$name.sby" > "$work/$name.log" 2>&1 || true
  local result
  result=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$work/$name.log" | tail -1)
  result=${result:-ERROR}
  local verdict=PASS
  if [[ $result != "$expect" ]]; then
    verdict=FAIL
    failures=$((failures + 1))
  fi
  echo "mutant_survivors: $name: $verdict, the proof gives $result, expected $expect, $((SECONDS - begin)) s"
  grep -h "failed assertion" "$work/$name.log" | sed 's/^.*summary: */    /' || true
}

prepare vrf_top
prepare vrf_simd

# Store handshake of u_simd3 with st_valid stuck at 1
prove store_handshake vrf_top scripts/check/store_handshake_proof.sv RESET_RULE 1 "abc pdr" PASS \
  w:u_simd3.u_store.st_valid w:u_simd3.u_store.st_ready
prove store_handshake_short_reset vrf_top scripts/check/store_handshake_proof.sv RESET_RULE 0 \
  "abc bmc3" FAIL w:u_simd3.u_store.st_valid w:u_simd3.u_store.st_ready


# Store mask register loaded in every cycle
readers store_mask_readers "$work/vrf_simd.json" u_store.st_mask --port st_mask
prove store_mask vrf_simd scripts/check/store_mask_proof.sv VALID_ONLY 1 "abc pdr" PASS \
  w:u_store.head_mask w:u_store.quarter
prove store_mask_every_cycle vrf_simd scripts/check/store_mask_proof.sv VALID_ONLY 0 "abc pdr" FAIL \
  w:u_store.head_mask w:u_store.quarter

# Stop mark without the stop register, top mutant 15
# The mutant takes the mark from the delayed stop register alone. It differs only before C(S+4)
# of the power-up reset, where the outputs are undefined, so no bench run can tell it apart. The
# stop mark check compares its outputs with the design's from random power-ups, and the same
# comparison with the mark from the stop register alone must fail.
shadow() {
  local name=$1 source=$2 expect=$3
  local begin=$SECONDS
  local result=PASS
  SHADOW=$source CHECK_DIR=$work/$name scripts/check/stop_mark.sh > "$work/$name.log" 2>&1 || result=FAIL
  local verdict=PASS
  if [[ $result != "$expect" ]] || ! grep -q '^shadow_failures: ' "$work/$name.log"; then
    verdict=FAIL
    failures=$((failures + 1))
  fi
  echo "mutant_survivors: $name: $verdict, the stop mark check gives $result, expected $expect, $((SECONDS - begin)) s"
  grep -E '^shadow_failures|cycles where the mark' "$work/$name.log" | sed 's/^\(stop_mark: \)\?/    /' || true
}
shadow stop_mark_delayed delayed PASS
shadow stop_mark_stop_alone stop FAIL

if [[ $failures -ne 0 ]]; then
  fail "$failures results differ from the expected ones, $((SECONDS - start)) s"
fi
echo "mutant_survivors: PASS, every result as expected, $((SECONDS - start)) s"
