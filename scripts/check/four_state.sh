#!/usr/bin/env bash
# vrf_top reset four-state check

set -euo pipefail
cd "$(dirname "$0")/../.."

input=${1:-netlist}
top_netlist=${TOP_NETLIST:-build/vrf_top/1_synth.v}
simd_netlist=${SIMD_NETLIST:-build/vrf_simd/1_synth.v}
work=${CHECK_DIR:-build/checks/four_state}
[[ $input == rtl ]] && work=${CHECK_DIR:-build/checks/four_state_rtl}
python=${PYTHON_EXE:-python3}
liberty_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
start=$SECONDS

fail() {
  echo "four_state: FAIL: $*"
  exit 1
}

[[ $input == netlist || $input == rtl ]] || fail "unknown input $input, expected netlist or rtl"

# Elaborate the RTL of both levels when asked
# Yosys reads the RTL with the flow's front end and writes it without optimization, so an
# undefined value of the RTL, such as a select outside its range, stays x in the simulation.
if [[ $input == rtl ]]; then
  command -v yosys > /dev/null || fail "missing tool yosys"
  mkdir -p "$work"
  simd_files=$(printf 'rtl/%s.sv ' clock_gate operand_stage return_port select_chain select_register simd_bank \
               simd_relay simd_sequencer sram_64x256 store_port vrf_simd)
  top_files=$(ls rtl/*.sv | grep -v '^rtl/vrf_simd\.sv$' | tr '\n' ' ')
  kit="read_liberty -lib $liberty_dir/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz
       read_liberty -lib $liberty_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
       read_verilog -sv -lib model/fakeram7_64x256.sv model/fakeram7_256x32.sv"
  echo "four_state: elaborating the RTL"
  yosys -m slang -q -l "$work/elaborate_simd.log" -p "$kit
    read_slang --top vrf_simd $simd_files
    hierarchy -top vrf_simd
    proc
    flatten
    bwmuxmap
    opt_clean -purge
    write_verilog -noattr $work/vrf_simd_rtl.v" > /dev/null || fail "partition not elaborated, see $work/elaborate_simd.log"
  yosys -m slang -q -l "$work/elaborate_top.log" -p "$kit
    read_verilog -lib $work/vrf_simd_rtl.v
    read_slang --top vrf_top $top_files
    hierarchy -top vrf_top
    proc
    flatten
    bwmuxmap
    opt_clean -purge
    write_verilog -noattr $work/vrf_top_rtl.v" > /dev/null || fail "top not elaborated, see $work/elaborate_top.log"
  top_netlist=$work/vrf_top_rtl.v
  simd_netlist=$work/vrf_simd_rtl.v
fi

# Check the inputs
for file in "$top_netlist" "$simd_netlist" model/fakeram7_64x256.sv model/fakeram7_256x32.sv \
            scripts/check/four_state_tb.sv scripts/check/liberty_models.py; do
  [[ -s $file ]] || fail "missing input $file"
done
for tool in iverilog vvp "$python"; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
grep -q '^module vrf_top\b' "$top_netlist" || fail "$top_netlist has no module vrf_top"
grep -q '^module vrf_simd\b' "$simd_netlist" || fail "$simd_netlist has no module vrf_simd"
partitions=$(grep -cE '^\s+vrf_simd\s' "$top_netlist" || true)
[[ $partitions -eq 4 ]] || fail "$top_netlist holds $partitions vrf_simd instances, expected 4"
echo "four_state: top $top_netlist, partition $simd_netlist"
mkdir -p "$work"

# Drop the partition's black box from the top netlist
awk '/^module vrf_simd[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
  "$top_netlist" > "$work/vrf_top.v"

# Write models of the cells in use from the typical Liberty views
# The combinational cells are written inline as assignments in copies of the netlists, which
# halves the time to compile and load the four partitions.
grep -ohE '^\s+[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s' "$work/vrf_top.v" "$simd_netlist" \
  | tr -d ' ' | sort -u > "$work/cells.txt"
libraries=()
for flavour in $(sed 's/.*_ASAP7_75t_//' "$work/cells.txt" | sort -u); do
  case $flavour in
    R) vt=RVT ;;
    L) vt=LVT ;;
    SL) vt=SLVT ;;
    *) fail "unknown cell flavour $flavour" ;;
  esac
  libraries+=("$liberty_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_TT_nldm_211120.lib.gz
              "$liberty_dir"/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
              "$liberty_dir"/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib)
done
echo "four_state: $(wc -l < "$work/cells.txt") cell types in ${#libraries[@]} Liberty files"
"$python" scripts/check/liberty_models.py --output "$work/cells.v" --cells "$work/cells.txt" \
  --inline "$work/vrf_top.v" "$work/vrf_top_inline.v" --inline "$simd_netlist" "$work/vrf_simd_inline.v" \
  "${libraries[@]}" > "$work/models.log" 2>&1 || { cat "$work/models.log"; fail "cell models not written"; }
grep -v reading "$work/models.log"

# Compile the bench
echo "four_state: compiling"
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb scripts/check/four_state_tb.sv \
     "$work/cells.v" model/fakeram7_64x256.sv model/fakeram7_256x32.sv "$work/vrf_top_inline.v" \
     "$work/vrf_simd_inline.v" > "$work/compile.log" 2>&1; then
  head -40 "$work/compile.log"
  fail "iverilog failed, see $work/compile.log"
fi
if grep -qi 'error' "$work/compile.log"; then
  head -40 "$work/compile.log"
  fail "iverilog reported errors, see $work/compile.log"
fi
warnings=$(grep -ci 'warning' "$work/compile.log" || true)
grep -i 'warning' "$work/compile.log" | head -20 || true
echo "four_state: compiled with $warnings warnings, $((SECONDS - start)) s from the start"

# Simulate both releases, showing the bench's progress lines as they come
# The split release ends rst_n after 4 cycles and ctl_rst_n after 8, the joint one both after 8
# with a read of ID offered in the first cycle after them.
for release in split joint; do
  echo "four_state: simulating the $release release"
  log=$work/sim.log
  plusargs=()
  if [[ $release == joint ]]; then
    log=$work/sim_joint.log
    plusargs=(+joint_release)
  fi
  set +e
  timeout 600 vvp -n "$work/four_state.vvp" "${plusargs[@]}" 2>&1 | tee "$log" | grep --line-buffered '^four_state:'
  status=${PIPESTATUS[0]}
  set -e
  [[ $status -eq 0 ]] || { tail -20 "$log"; fail "vvp exited with $status"; }
done

# Read the logs
stores=0
power_up=0
reads=0
declare -A first_cycle=() last_cycle=() count=()
for release in split joint; do
  log=$work/sim.log
  [[ $release == joint ]] && log=$work/sim_joint.log
  finished=0
  answered=0
  while IFS= read -r line; do
    if [[ $line =~ ^four_state:\ stores\ checked ]]; then
      finished=1
    elif [[ $line =~ ^four_state:\ read\ of\ ID ]]; then
      answered=1
    elif [[ $line =~ ^store:\ (.*)$ ]]; then
      stores=$((stores + 1))
      echo "  $release release, store fault: ${BASH_REMATCH[1]}"
    elif [[ $line =~ ^power-up:\ cycle\ ([0-9]+)\ ([a-z_]+)\ =\ ([01xz])$ ]]; then
      power_up=$((power_up + 1))
      echo "  $release release, cycle ${BASH_REMATCH[1]}: ${BASH_REMATCH[2]} = ${BASH_REMATCH[3]}, expected 0"
    elif [[ $line =~ ^read:\ (.*)$ ]]; then
      reads=$((reads + 1))
      answered=1
      echo "  $release release, read fault: ${BASH_REMATCH[1]}"
    elif [[ $line =~ ^four_state: ]]; then
      :
    elif [[ $line =~ ^unknown:\ cycle\ ([0-9]+)\ ([a-z0-9_]+)\ =\ ([xz])$ ]]; then
      cycle=${BASH_REMATCH[1]}
      port="${BASH_REMATCH[2]} ($release release)"
      [[ -n ${first_cycle[$port]:-} ]] || first_cycle[$port]=$cycle
      last_cycle[$port]=$cycle
      count[$port]=$((${count[$port]:-0} + 1))
      echo "  $release release, cycle $cycle: ${BASH_REMATCH[2]} = ${BASH_REMATCH[3]}"
    elif [[ $line =~ \$finish\ called\ at ]]; then
      :
    else
      fail "unparsed simulation line: $line"
    fi
  done < "$log"
  [[ $finished -eq 1 ]] || fail "simulation of the $release release ended before the check, see $log"
  if [[ $release == joint && $answered -eq 0 ]]; then
    fail "simulation of the joint release gave no verdict on the read of ID, see $log"
  fi
done

# Summarize
while IFS= read -r port; do
  [[ -n $port ]] || continue
  echo "four_state: $port unknown in ${count[$port]} cycles, cycles ${first_cycle[$port]} to ${last_cycle[$port]}"
done < <(printf '%s\n' "${!count[@]}" | sort)
echo "four_state: run time $((SECONDS - start)) s"
unknown_ports=$(printf '%s\n' "${!count[@]}" | sed 's/ (.*//' | sort -u | grep -c . || true)
result=PASS
[[ $unknown_ports -eq 0 ]] || result=FAIL
echo "unknown_control_outputs: $unknown_ports (limit 0) $result"
store_result=PASS
[[ $stores -eq 0 ]] || store_result=FAIL
echo "store_faults: $stores (limit 0) $store_result"
power_up_result=PASS
[[ $power_up -eq 0 ]] || power_up_result=FAIL
echo "power_up_axi_outputs_not_0: $power_up (limit 0) $power_up_result"
read_result=PASS
[[ $reads -eq 0 ]] || read_result=FAIL
echo "power_up_read_faults: $reads (limit 0) $read_result"
[[ $result == PASS && $store_result == PASS && $power_up_result == PASS && $read_result == PASS ]]
