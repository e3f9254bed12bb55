#!/usr/bin/env bash
# Stop mark check

set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-rtl}
work=${CHECK_DIR:-build/checks/stop_mark}
seed=${SEED:-1}
power_ups=${POWER_UPS:-4000}
start=$SECONDS

fail() {
  echo "stop_mark: FAIL: $*"
  exit 1
}

# Check the inputs
[[ $seed =~ ^[1-9][0-9]*$ ]] || fail "SEED must be a positive number, not $seed"
[[ $power_ups =~ ^[1-9][0-9]*$ ]] || fail "POWER_UPS must be a positive number, not $power_ups"
for file in "$rtl/clock_divider.sv" "$rtl/reset_stages.sv" "$rtl/control_axi.sv" scripts/check/stop_mark_tb.sv; do
  [[ -s $file ]] || fail "missing input $file"
done
for tool in verilator make c++ timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
echo "stop_mark: RTL from $rtl, seed $seed, $power_ups power-ups"

# Find the stop mark input of the control slave
# The RTL before the mark drives the handshake outputs from their registers, and the bench
# then reads the mark as low.
defines=()
if grep -qE '^\s*input\s+logic\s+stopped\s*,' "$rtl/control_axi.sv"; then
  defines+=(-DSTOP_MARK)
  echo "stop_mark: control_axi gates its handshake outputs with the stop mark"
else
  echo "stop_mark: control_axi has no stop mark input, so the mark reads as low"
fi

# Check that the bench sets every register of the three modules at power-up
for pair in clock_divider:u_clock_divider reset_stages:u_reset_stages control_axi:u_control; do
  module=${pair%%:*}
  instance=${pair#*:}
  for register in $(grep -oE '^\s+[a-z_0-9]+(\[[^]]*\])?\s*<=' "$rtl/$module.sv" | sed -E 's/^\s+//; s/[[ <].*//' | sort -u); do
    grep -qE "^\s+$instance\.$register(\[[^]]*\])?\s*=" scripts/check/stop_mark_tb.sv \
      || fail "the bench does not set $module register $register at power-up"
  done
done
echo "stop_mark: the bench sets every register of the three modules at power-up"

# Compile the bench
rm -rf "$work"
mkdir -p "$work"
echo "stop_mark: compiling with Verilator"
if ! verilator --binary -j 4 --x-initial unique "${defines[@]}" --top-module stop_mark_tb -Mdir "$work/obj" \
     scripts/check/stop_mark_tb.sv "$rtl/clock_divider.sv" "$rtl/reset_stages.sv" "$rtl/control_axi.sv" \
     > "$work/compile.log" 2>&1; then
  grep -E '%(Error|Warning)' "$work/compile.log" | head -40 || tail -40 "$work/compile.log"
  fail "verilator failed, see $work/compile.log"
fi
warnings=$(grep -c '%Warning' "$work/compile.log" || true)
echo "stop_mark: compiled with $warnings warnings, $((SECONDS - start)) s from the start"

# Simulate, showing the bench's progress lines as they come
# Verilator sets every variable at random at time 0 too, so that a register the bench does not
# name still powers up undefined in the first power-up.
echo "stop_mark: simulating"
set +e
timeout 600 "$work/obj/Vstop_mark_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" "+seed=$seed" \
  "+power_ups=$power_ups" "+trace=${TRACE:-0}" ${SHADOW:+"+shadow=$SHADOW"} 2>&1 | tee "$work/sim.log" \
  | grep --line-buffered -vE '^(- |[a-z_]+_failures: |mark_cases: )'
status=${PIPESTATUS[0]}
set -e
[[ $status -eq 0 ]] || fail "simulation exited with $status, see $work/sim.log"
grep -q '^stop_mark: finished after' "$work/sim.log" || fail "simulation ended before its summary, see $work/sim.log"

# Read the results
result=PASS
names="mark_rule interface clock response hang unknown"
[[ -n ${SHADOW:-} ]] && names="$names shadow"
for name in $names; do
  count=$(sed -n "s/^${name}_failures: \([0-9]*\)$/\1/p" "$work/sim.log")
  [[ -n $count ]] || fail "no ${name}_failures line in $work/sim.log"
  verdict=PASS
  if [[ $count -ne 0 ]]; then
    verdict=FAIL
    result=FAIL
  fi
  echo "${name}_failures: $count (limit 0) $verdict"
done

# Require every case of the mark rule to occur
cases=$(grep '^mark_cases:' "$work/sim.log") || fail "no mark_cases line in $work/sim.log"
verdict=PASS
if [[ ! $cases =~ ^mark_cases:\ a\ [1-9][0-9]*,\ b\ [1-9][0-9]*,\ c\ [1-9][0-9]*$ ]]; then
  verdict=FAIL
  result=FAIL
fi
echo "${cases}, each at least 1, $verdict"

echo "stop_mark: run time $((SECONDS - start)) s"
echo "stop_mark: $result"
[[ $result == PASS ]]
