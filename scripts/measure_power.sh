#!/usr/bin/env bash
set -u

usage="usage: scripts/measure_power.sh [--build DIR] [--swap]"
build=build/measure/power
swap=0

while [ $# -gt 0 ]; do
  case $1 in
    --build) [ -n "${2:-}" ] || { echo "$usage"; exit 2; }; build=$2; shift ;;
    --swap)  swap=1 ;;
    *)       echo "$usage"; exit 2 ;;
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
for tool in verilator python3 openroad timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
source_list=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
read -r -a sources <<< "$source_list"
bench=(tb/vdec_tb.sv tb/*.svh)

for file in "${sources[@]}" "${bench[@]}" tests/netsim/kit_cells.v "${models[@]}" \
    tests/cases/workload.adc.hex tests/cases/virus.adc.hex; do
  [ -f "$file" ] || fail "missing $file"
done

# WINDOW
# Three 720p60 lines (1,650 samples at 74.25 MHz each) from the end of the second output line after reset.
# Both runs start locked on an active line, so the window holds active video in the front end and at the
# port, and the workload is measured at its busiest.
skip_lines=2
window_ns=66666.667

# BENCH WITH A DUMP WINDOW
# The bench itself may not write files, so a wrapper instances it and starts the dump once the port has
# sent skip_lines complete lines.
wrapper=$build/power_window.sv
cat > "$wrapper.new" <<'EOF'
`timescale 1ns/1ps

module power_window;

  vdec_tb bench ();

  int    skip_lines;
  real   window_ns;
  string dump_file;

  initial begin
    if (!$value$plusargs("skip_lines=%d", skip_lines) || !$value$plusargs("window_ns=%f", window_ns)
        || !$value$plusargs("dump=%s", dump_file)) begin
      $display("power window: plusargs skip_lines, window_ns and dump are needed");
      $finish;
    end
    wait (bench.complete_lines >= skip_lines);
    $display("power window from %0.3f ns, %0d lines sent, %0d errors", $realtime, bench.complete_lines, bench.errors);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    #(window_ns);
    $display("power window to %0.3f ns, %0d lines sent, %0d errors", $realtime, bench.complete_lines, bench.errors);
    $dumpflush;
    $finish;
  end

endmodule
EOF
cmp -s "$wrapper.new" "$wrapper" && rm "$wrapper.new" || mv "$wrapper.new" "$wrapper"

# BUILD
# The model is kept while no source is newer. Optimization is off for the C++ compiler, which brings the
# build with tracing under a minute, and a run still takes seconds.
model=$build/model/Vpower_window
if [ ! -x "$model" ] || [ -n "$(find "${sources[@]}" "${bench[@]}" "$wrapper" tests/netsim/kit_cells.v -newer "$model")" ]; then
  rm -rf "$build/model"
  library=()
  for file in "${models[@]}"; do
    library+=(-v "$file")
  done
  timeout "${MEASURE_BUILD_TIMEOUT:-900}" verilator --binary --timing --trace-vcd -j 4 -Wno-fatal -Wno-lint \
    -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -Irtl -Itb --top-module power_window --Mdir "$build/model" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" "${sources[@]}" tb/vdec_tb.sv "$wrapper" tests/netsim/kit_cells.v \
    "${library[@]}" > "$build/build.log" 2>&1 \
    || fail "bench build failed, see $build/build.log"
fi

# RUNS AND ACTIVITY
for run in workload virus; do
  rm -f "$build/$run.vcd" "$build/$run.activity"
  timeout "${MEASURE_SIM_TIMEOUT:-300}" "$model" +test=$run +skip_lines=$skip_lines +window_ns=$window_ns \
    +dump="$build/$run.vcd" +period_ns=8.333 > "$build/$run.sim.log" 2>&1
  status=$?
  [ "$status" -ne 124 ] || fail "the $run run timed out, see $build/$run.sim.log"
  grep -q '^power window to .*, 0 errors$' "$build/$run.sim.log" && [ "$status" -eq 0 ] \
    || fail "the $run run ended before its window or with errors (status $status), see $build/$run.sim.log"

  # Toggles and time at 1 of every bit under dut, named as synthesis names flat nets and flops
  timeout 300 python3 - "$build/$run.vcd" "$build/$run.sim.log" "$build/$run.activity" power_window.bench.dut \
    > "$build/$run.reduce.log" 2>&1 <<'EOF'
import re
import sys

vcd_file, log_file, out_file, scope = sys.argv[1:5]

window = {}
with open(log_file) as log:
    for line in log:
        found = re.match(r'power window (from|to) ([0-9.]+) ns', line)
        if found:
            window[found.group(1)] = round(float(found.group(2)) * 1000)
if len(window) != 2 or window['to'] <= window['from']:
    sys.exit(f'no complete power window in {log_file}')
start, end = window['from'], window['to']

# DECLARATIONS
# Synthesis flattens an unpacked array [N] (that is [0:N-1]) into one vector, element i at bits
# (N-1-i)*W and up, and names its flops by that vector's bits.
target = scope.split('.')
path = []
variables = {}
arrays = {}
with open(vcd_file) as vcd:
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == '$enddefinitions':
            break
        if words[0] == '$scope':
            path.append(words[2])
        elif words[0] == '$upscope':
            path.pop()
        elif words[0] == '$var' and words[1] in ('wire', 'reg') and path[:len(target)] == target:
            width, code, name = int(words[2]), words[3], words[4]
            left = right = None
            if words[5] != '$end':
                left, right = (int(bound) for bound in words[5].strip('[]').split(':'))
            prefix = '.'.join(path[len(target):] + [''])
            element = re.fullmatch(r'(\w+)\[(\d+)\]', name)
            if element:
                base = prefix + element.group(1)
                arrays[base] = max(arrays.get(base, 0), int(element.group(2)) + 1)
            variables.setdefault(code, []).append((prefix, name, width, left, right, element))
    if not variables:
        sys.exit(f'no signal under {scope} in {vcd_file}')

    names = {}
    for code, entries in variables.items():
        names[code] = []
        for prefix, name, width, left, right, element in entries:
            for position in range(width):
                if left is None:
                    names[code].append((position, prefix + name))
                    continue
                index = right + position if left >= right else right - position
                if element:
                    base = prefix + element.group(1)
                    flat = (arrays[base] - 1 - int(element.group(2))) * width + index
                    names[code].append((position, f'{base}[{flat}]'))
                else:
                    names[code].append((position, f'{prefix}{name}[{index}]'))

    # VALUE CHANGES
    # The values dumped at the window start are the initial state. X and Z count as 0.
    width = {code: entries[0][2] for code, entries in variables.items()}
    value = {}
    toggles = {code: [0] * width[code] for code in variables}
    high = {code: [0] * width[code] for code in variables}
    rose = {code: [0] * width[code] for code in variables}
    unknown = str.maketrans('xzXZ', '0000')
    time = start
    for line in vcd:
        if line[0] == '#':
            time = int(line[1:])
            if time > end:
                break
            continue
        if line[0] == 'b':
            bits, code = line[1:].split()
        elif line[0] in '01xzXZ':
            bits, code = line[0], line[1:].strip()
        else:
            continue
        if code not in width:
            continue
        new = int(bits.translate(unknown), 2)
        old = value.get(code)
        value[code] = new
        changed = new if old is None else old ^ new
        while changed:
            low = changed & -changed
            position = low.bit_length() - 1
            if old is not None:
                toggles[code][position] += 1
            if new & low:
                rose[code][position] = time
            elif old is not None:
                high[code][position] += time - rose[code][position]
            changed ^= low

missing = [code for code in variables if code not in value]
if missing:
    sys.exit(f'{len(missing)} signals have no value at the window start in {vcd_file}')

count = 0
with open(out_file, 'w') as out:
    out.write(f'window {start} {end}\n')
    for code, bits in names.items():
        for position, name in bits:
            level = high[code][position]
            if value[code] >> position & 1:
                level += end - rose[code][position]
            out.write(f'{name} {toggles[code][position]} {level}\n')
            count += 1
print(f'{count} bits of {len(variables)} signals under {scope}, window {start} to {end} ps')
EOF
  [ $? -eq 0 ] || fail "no activity from the $run run, see $build/$run.reduce.log"
done

# POWER
# With --swap each run's activity stands in for the other's, which the comparison has to reject.
workload_activity=$build/workload.activity
virus_activity=$build/virus.activity
if [ "$swap" -eq 1 ]; then
  workload_activity=$build/virus.activity
  virus_activity=$build/workload.activity
  echo "info activities swapped: the virus's stands for the workload and the other way round"
fi

CORNERS=typ FLOW_DIR=${FLOW_DIR:-$PWD/flow} BUILD_DIR=${BUILD_DIR:-$PWD/build/vdec_chip} THREADS=${THREADS:-4} \
  MEASURE_DIR=$build MEASURE_WORKLOAD_ACTIVITY=$workload_activity MEASURE_VIRUS_ACTIVITY=$virus_activity \
  timeout "${MEASURE_POWER_TIMEOUT:-1800}" openroad -no_init -exit -threads 4 scripts/measure_power.tcl \
  > "$build/power.log" 2>&1
status=$?
grep -E '^(info |PASS |FAIL |measure_|Error|\[ERROR)' "$build/power.log"
if [ "$status" -ne 0 ] && ! grep -q '^measure_power: .* failed$' "$build/power.log"; then
  fail "OpenROAD stopped with status $status, see $build/power.log"
fi
exit "$status"
