#!/usr/bin/env bash
set -u

usage="usage: scripts/measure_power.sh [--netlist FILE] [--activity DIR] [--build DIR] [--swap]"
netlist=build/vdec_chip/6_final.v
activity=build/power/work
build=build/measure/power
swap=0

while [ $# -gt 0 ]; do
  case $1 in
    --netlist)  [ -n "${2:-}" ] || { echo "$usage"; exit 2; }; netlist=$2; shift ;;
    --activity) [ -n "${2:-}" ] || { echo "$usage"; exit 2; }; activity=$2; shift ;;
    --build)    [ -n "${2:-}" ] || { echo "$usage"; exit 2; }; build=$2; shift ;;
    --swap)     swap=1 ;;
    *)          echo "$usage"; exit 2 ;;
  esac
  shift
done

cd "$(dirname "$0")/.." || exit 1
mkdir -p "$build" || exit 1
build=$(realpath "$build")

# RESULTS
# Any step that fails before OpenROAD has judged ends the check as failed.
fail() {
  echo "FAIL standard-cell power of the sustained workload below the power virus's: not measured, $1"
  echo "measure_power: 0 passed, 1 failed"
  exit 1
}

# TOOLS AND FILES
for tool in openroad timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# ACTIVITY
# Both runs of the bench on the final netlist. The model in the activity folder is kept while its inputs stay
# the same, so the targets that share the folder build it once.
bash scripts/power_activity.sh --netlist "$netlist" --build "$activity" workload virus > "$build/activity.log" 2>&1 \
  || fail "$(tail -n 1 "$build/activity.log")"
grep '^info ' "$build/activity.log"

# POWER
# With --swap each run's activity stands in for the other's, which the comparison has to reject.
workload_activity=$(realpath "$activity")/workload.saif
virus_activity=$(realpath "$activity")/virus.saif
if [ "$swap" -eq 1 ]; then
  workload_activity=$(realpath "$activity")/virus.saif
  virus_activity=$(realpath "$activity")/workload.saif
  echo "info activities swapped: the virus's stands for the workload and the other way round"
fi

CORNERS=typ FLOW_DIR=${FLOW_DIR:-$PWD/flow} BUILD_DIR=${BUILD_DIR:-$PWD/build/vdec_chip} THREADS=${THREADS:-2} \
  MEASURE_DIR=$build MEASURE_WORKLOAD_ACTIVITY=$workload_activity MEASURE_VIRUS_ACTIVITY=$virus_activity \
  timeout "${MEASURE_POWER_TIMEOUT:-1800}" openroad -no_init -exit -threads "${THREADS:-2}" scripts/measure_power.tcl \
  > "$build/power.log" 2>&1
status=$?
grep -E '^(info |PASS |FAIL |measure_|Error|\[ERROR)' "$build/power.log"
if [ "$status" -ne 0 ] && ! grep -q '^measure_power: .* failed$' "$build/power.log"; then
  fail "OpenROAD stopped with status $status, see $build/power.log"
fi
exit "$status"
