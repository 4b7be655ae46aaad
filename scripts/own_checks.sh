#!/usr/bin/env bash
# Runs the project's own checks on the final database and netlist, each with its bad case.
set -uo pipefail
cd "$(dirname "$0")/.."

# FINAL_DIR names the folder of the final database, build/eco_metal for a metal-only release.
final_dir=${FINAL_DIR:-build/vdec_chip}
final=$final_dir/6_final.odb
spef=$final_dir/6_final.spef
corner_spef=$final_dir/6_final_CORNER.spef
netlist=$final_dir/6_final.v
for file in $final $spef ${corner_spef/CORNER/slow} ${corner_spef/CORNER/fast}; do
  [ -f "$file" ] || { echo "FAIL missing $file, run make final"; exit 1; }
done

passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# NETLIST SIMULATIONS
check netsims-final make -s netsims-final NETSIM_FINAL=$netlist
check fourstate make -s fourstate
check fourstate-bad make -s fourstate-bad

# MEASUREMENTS
check measure-size make -s measure-size MEASURE_DB=$final
check measure-size-bad make -s measure-size-bad MEASURE_DB=$final
check measure-clock make -s measure-clock MEASURE_DB=$final MEASURE_SPEF=$corner_spef
check measure-clock-bad make -s measure-clock-bad MEASURE_DB=$final
check measure-power make -s measure-power MEASURE_DB=$final MEASURE_SPEF=$spef POWER_NETLIST=$netlist
check measure-power-bad make -s measure-power-bad MEASURE_DB=$final MEASURE_SPEF=$spef POWER_NETLIST=$netlist
check spare-groups make -s spare-groups MEASURE_DB=$final
check spare-groups-bad make -s spare-groups-bad MEASURE_DB=$final

# SCAN REACH OF THE GAP MONITOR
check monitor-faults make -s monitor-faults MONITOR_NETLIST=$netlist
check monitor-faults-bad make -s monitor-faults-bad MONITOR_NETLIST=$netlist

echo "failed checks: ${failures[*]:-none}"
echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
