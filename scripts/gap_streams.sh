#!/usr/bin/env bash
set -u

usage="usage: scripts/gap_streams.sh [--build DIR] [--periods \"NS ...\"] [--jobs N]"
build=build/gap_streams
periods="9.998 10.002"
jobs=4

while [ $# -gt 0 ]; do
  if [ -z "${2:-}" ]; then
    echo "$usage"
    exit 2
  fi
  case $1 in
    --build)   build=$2 ;;
    --periods) periods=$2 ;;
    --jobs)    jobs=$2 ;;
    *)         echo "$usage"; exit 2 ;;
  esac
  shift 2
done

cd "$(dirname "$0")/.." || exit 1

fail() {
  echo "FAIL gap_streams: $*"
  exit 1
}

# RUNS
# These runs of the sign-off bench stop adc_clk only in ctrl.dp_reset or a BIST run, where the gap monitor
# rests, so each must end with STATUS.adc_gap clear at either end of the ADC clock tolerance.
runs=(
  "+test=workload"
  "+test=virus"
  "+test=lock +fmt=0"
  "+test=lock +fmt=1"
  "+test=lock +fmt=2"
  "+test=lock +fmt=3"
  "+test=exact"
  "+test=bist"
)

# TOOLS AND SOURCES
for tool in verilator python3 timeout make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

# The pads and the clock gate come from the one-way models of the netlist simulations, because
# Verilator rejects the kit's bidirectional pad pins on an input port.
cells=tests/netsim/kit_cells.v
models=(
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

read_design() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print(' '.join($1))"
}
rtl=$(read_design 'd["files"]') || fail "cannot read design.json"
bench=$(read_design 'd["bench"]["files"]') || fail "cannot read design.json"
includes=$(read_design '["-I" + i for i in d["inc"] + d["bench"]["inc"]]') || fail "cannot read design.json"
top=$(read_design '[d["bench"]["top"]]') || fail "cannot read design.json"
core_period=$(read_design '[str(d["clocks"][0]["period_ns"])]') || fail "cannot read design.json"
read -r -a rtl <<< "$rtl"
read -r -a bench <<< "$bench"
read -r -a includes <<< "$includes"

for file in "${rtl[@]}" "${bench[@]}" "$cells" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# BUILD
library=()
for model in "${models[@]}"; do
  library+=(-v "$model")
done

mkdir -p "$build" || fail "cannot make $build"
echo "building $top in $build"
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MODDUP -DFUNCTIONAL --x-initial unique --x-assign unique --top-module "$top" --Mdir "$build/obj" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "${includes[@]}" "$cells" "${rtl[@]}" "${bench[@]}" "${library[@]}" \
  > "$build/build.log" 2>&1 || fail "build failed, see $build/build.log"
binary=$build/obj/V$top
[ -x "$binary" ] || fail "no $binary after the build"

# SIMULATION
# The core clock's period comes last, as the sign-off command passes it.
logs=()
for period in $periods; do
  for args in "${runs[@]}"; do
    log=$build/run_${period}_$(echo "$args" | tr -c 'a-z0-9=\n' '_' | sed 's/_*$//').log
    logs+=("$log|$period|$args")
    rm -f "$log" "$log.status"
    (
      timeout 300 "$binary" +verilator+seed+1 $args "+adc_period_ns=$period" "+period_ns=$core_period" > "$log" 2>&1
      echo $? > "$log.status"
    ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
  done
done
wait

# RESULTS
# A run passes with exit status 0, BENCH PASS as its last bench line, no error line and adc_gap read as 0
# at its end. A time-out or a crash leaves a status other than 0.
failed=0
for entry in "${logs[@]}"; do
  IFS='|' read -r log period args <<< "$entry"
  status=$(cat "$log.status" 2> /dev/null || echo "none")
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2> /dev/null | tail -n 1)
  reason=""
  if [ "$status" != 0 ]; then
    reason="exit status $status"
  elif [ "$last" != "BENCH PASS" ]; then
    reason="${last:-no BENCH PASS line}"
  elif grep -qE '%Error|Assertion failed|BENCH FAIL' "$log"; then
    reason="error lines in the log"
  elif ! grep -q 'adc_gap 0 at the end of the run' "$log"; then
    reason="no adc_gap 0 at the end of the run"
  fi
  if [ -z "$reason" ]; then
    echo "PASS adc_clk $period ns $args"
  else
    echo "FAIL adc_clk $period ns $args: $reason, see $log"
    grep -E 'error:' "$log" 2> /dev/null | head -n 3 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

echo "gap_streams: $(( ${#logs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
