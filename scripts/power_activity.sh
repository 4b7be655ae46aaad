#!/usr/bin/env bash
set -u

usage="usage: scripts/power_activity.sh [--netlist FILE] [--build DIR] [--lines N] TEST..."
netlist=build/vdec_chip/6_final.v
build=build/power/work
window_lines=3
tests=()

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) [ -n "${2:-}" ] || { echo "$usage"; exit 2; }; netlist=$2; shift ;;
    --build)   [ -n "${2:-}" ] || { echo "$usage"; exit 2; }; build=$2; shift ;;
    --lines)   [[ ${2:-} =~ ^[1-9][0-9]*$ ]] || { echo "$usage"; exit 2; }; window_lines=$2; shift ;;
    -*)        echo "$usage"; exit 2 ;;
    *)         tests+=("$1") ;;
  esac
  shift
done
[ "${#tests[@]}" -gt 0 ] || { echo "$usage"; exit 2; }

cd "$(dirname "$0")/.." || exit 1
netlist=$(realpath -m "$netlist")
mkdir -p "$build" || exit 1
build=$(realpath "$build")

fail() {
  echo "power_activity: $1"
  exit 1
}

source scripts/netsim_common.sh
report() {
  fail "$1"
}

# TOOLS AND FILES
require_tools verilator yosys python3 timeout sha256sum
models=(
  tests/netsim/kit_cells.v
  "$srams/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
bench=(tb/vdec_tb.sv tb/*.svh)
require_files "$netlist" "$liberty" "${models[@]}" "${bench[@]}" scripts/power_saif.py
for test in "${tests[@]}"; do
  require_files "tests/cases/$test.adc.hex"
done

# WINDOW
# The window opens once the port has sent two complete lines after the last chip reset, so both runs are
# locked and in active video, and it closes after a whole number of further lines, three unless --lines
# says otherwise. Each traced line costs about 25 s of simulation, while the run up to the window takes
# a few seconds.
skip_lines=2

# BENCH WITH A DUMP WINDOW
# The bench writes no files of its own, so a wrapper instances it and starts the dump. Verilator dumps the
# whole model whatever scope is given, and power_saif.py keeps the chip. With +start_state the run ends one
# step (1 ps) after the dump starts, which records every bit's value at the window start.
wrapper=$build/power_window.sv
cat > "$wrapper.new" <<'EOF'
`timescale 1ns/1ps

module power_window;

  vdec_tb bench ();

  int    skip_lines;
  int    window_lines;
  string dump_file;

  initial begin
    if (!$value$plusargs("skip_lines=%d", skip_lines) || !$value$plusargs("window_lines=%d", window_lines)
        || !$value$plusargs("dump=%s", dump_file)) begin
      $display("power window: plusargs skip_lines, window_lines and dump are needed");
      $finish;
    end
    wait (bench.complete_lines >= skip_lines);
    $display("power window from %0.3f ns, %0d lines sent, %0d errors", $realtime, bench.complete_lines,
             bench.errors);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    if ($test$plusargs("start_state")) begin
      #0.001;
      $display("power start state at %0.3f ns", $realtime);
      $finish;
    end
    wait (bench.complete_lines >= skip_lines + window_lines);
    $display("power window to %0.3f ns, %0d lines sent, %0d errors", $realtime, bench.complete_lines,
             bench.errors);
    $finish;
  end

endmodule
EOF
cmp -s "$wrapper.new" "$wrapper" && rm "$wrapper.new" || mv "$wrapper.new" "$wrapper"

# BUILD
# Names that begin with an underscore, which most of the netlist's cells and nets have, are traced only
# with --trace-underscore. The cell models are written anew on every call, so the model is rebuilt when
# the content of an input changes rather than its time.
write_cell_models
model=$build/model/Vpower_window
sources=("${bench[0]}" "$wrapper" "$netlist" "$build/stdcells.v" "${models[@]}")
sha256sum "${sources[@]}" tb/*.svh > "$build/model.inputs.new"
if [ ! -x "$model" ] || ! cmp -s "$build/model.inputs.new" "$build/model.inputs"; then
  rm -rf "$build/model" "$build/model.inputs"
  start=$(date +%s)
  timeout "${POWER_BUILD_TIMEOUT:-1800}" verilator --binary --timing --trace-saif --trace-underscore \
    -j "${POWER_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -Itb \
    --top-module power_window --Mdir "$build/model" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" "${sources[@]}" \
    > "$build/build.log" 2>&1 \
    || fail "model build failed, see $build/build.log"
  mv "$build/model.inputs.new" "$build/model.inputs"
  echo "info model of $netlist built in $(( $(date +%s) - start )) s"
fi
rm -f "$build/model.inputs.new"

# RUNS
# Each test runs twice at once, to the window end with the dump and to the window start for its state.
declare -A pids statuses
for test in "${tests[@]}"; do
  rm -f "$build/$test".*.saif "$build/$test.saif"
  start=$(date +%s)
  for part in window start; do
    arguments=(+test="$test" +period_ns=8.333 +skip_lines=$skip_lines +window_lines="$window_lines"
      +dump="$build/$test.$part.saif")
    [ "$part" = start ] && arguments+=(+start_state)
    timeout "${POWER_SIM_TIMEOUT:-1800}" "$model" "${arguments[@]}" > "$build/$test.$part.log" 2>&1 &
    pids[$part]=$!
  done
  for part in window start; do
    wait "${pids[$part]}"
    statuses[$part]=$?
  done
  for part in window start; do
    [ "${statuses[$part]}" -ne 124 ] || fail "the $test run to the window $part timed out, see $build/$test.$part.log"
  done

  from_ns=$(sed -nE 's/^power window from ([0-9]+\.[0-9]{3}) ns, .*, 0 errors$/\1/p' "$build/$test.window.log")
  to_ns=$(sed -nE 's/^power window to ([0-9]+\.[0-9]{3}) ns, .*, 0 errors$/\1/p' "$build/$test.window.log")
  [ "${statuses[window]}" -eq 0 ] && [ -n "$from_ns" ] && [ -n "$to_ns" ] && [ -s "$build/$test.window.saif" ] \
    || fail "the $test run ended before its window or with errors (status ${statuses[window]}), see $build/$test.window.log"
  grep -qxF "$(grep -m 1 '^power window from ' "$build/$test.window.log")" "$build/$test.start.log" \
    && grep -q '^power start state at ' "$build/$test.start.log" && [ "${statuses[start]}" -eq 0 ] \
    && [ -s "$build/$test.start.saif" ] \
    || fail "the $test run to the window start differs from the full run, see $build/$test.start.log"

  timeout 600 python3 scripts/power_saif.py --window "$build/$test.window.saif" --start "$build/$test.start.saif" \
    --from "${from_ns/./}" --scope power_window/bench/dut --root vdec_tb/dut --design vdec_chip \
    --models "$build/stdcells.v" "${models[@]}" --out "$build/$test.saif" > "$build/$test.saif.log" 2>&1 \
    || fail "no activity from the $test run: $(tail -n 1 "$build/$test.saif.log")"
  rm -f "$build/$test.window.saif" "$build/$test.start.saif"
  echo "info $test activity: window $from_ns to $to_ns ns ($window_lines lines), $(cat "$build/$test.saif.log")," \
    "simulated in $(( $(date +%s) - start )) s"
done
