#!/usr/bin/env bash
set -u

usage="usage: scripts/scan_shift.sh --netlist FILE [--build DIR]"
name=scan_shift
netlist=""
build=build/netsim/scan

while [ $# -gt 0 ]; do
  if [ -z "${2:-}" ]; then
    echo "$usage"
    exit 2
  fi
  case $1 in
    --netlist) netlist=$(realpath -m "$2") ;;
    --build)   build=$2 ;;
    *)         echo "$usage"; exit 2 ;;
  esac
  shift 2
done

cd "$(dirname "$0")/.." || exit 1
mkdir -p "$build" || exit 1
rm -f "$build"/*.result

rules=(trace_chain0 trace_chain1 trace_chain2 trace_chain3 chain_coverage)

# The sample gap monitor's registers, on spare flops off the chains in release 1.3
members=(
  'u_core.u_adc_fifo.gap_armed$_DFF_PN0_'
  'u_core.u_adc_fifo.gap_empty$_DFF_PN0_'
  'u_core.u_reg_file.adc_gap$_DFF_PN0_'
)
member_options=()
for member in "${members[@]}"; do
  label=${member##*.}
  rules+=("member_${label%%\$*}")
  member_options+=(--member "$member")
done
for chain in 0 1 2 3; do
  rules+=("shift_chain$chain" "capture_chain$chain" "unload_chain$chain")
done

source scripts/netsim_common.sh

# TOOLS AND FILES
[ -n "$netlist" ] || report "no netlist given"
require_tools python3 yosys verilator timeout
bench=tests/scan/scan_shift_tb.sv
models=(
  tests/netsim/kit_cells.v
  "$srams/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
require_files "$netlist" "$bench" tests/scan/scan_chains.py "$liberty" "${models[@]}"

# CHAINS
# The tracer fails a broken chain but leaves the simulation to run, so that it shows the break too.
timeout 120 python3 tests/scan/scan_chains.py "$netlist" --plusargs "$build/chains.args" \
  --list "$build/chains.list" "${member_options[@]}" > "$build/trace.result" 2>&1
[ -s "$build/chains.args" ] || report "chain tracing stopped, see $build/trace.result"
grep -vE '^(PASS|FAIL) ' "$build/trace.result"

# BUILD
write_cell_models
require_models "$netlist" "$bench" "$build/stdcells.v" "${models[@]}"
verilate scan_shift_tb "$build/obj" "$bench" "$netlist" "$build/stdcells.v" "${models[@]}"

# RUN
read -r -a plusargs < <(tr '\n' ' ' < "$build/chains.args")
timeout "${NETSIM_TIMEOUT:-300}" "$build/obj/Vscan_shift_tb" "${plusargs[@]}" > "$build/sim.log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
  report "simulation timed out, see $build/sim.log"
elif [ "$status" -ne 0 ] || ! grep -q '^scan_shift_tb: done' "$build/sim.log"; then
  report "simulation stopped with status $status, see $build/sim.log"
fi
grep -E '^(PASS|FAIL) ' "$build/sim.log" > "$build/sim.result"
report ""
