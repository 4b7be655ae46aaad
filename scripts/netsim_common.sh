cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram

# RESULTS
# Every rule gets one line. A rule without a result, or every rule once a step has failed, counts as failed.
report() {
  local reason=$1
  local passed=0
  local failed=0
  local line
  for rule in "${rules[@]}"; do
    line=""
    if [ -z "$reason" ]; then
      line=$(cat "$build"/*.result 2> /dev/null | grep -E "^(PASS|FAIL) $rule:" | tail -n 1)
    fi
    if [ -z "$line" ]; then
      line="FAIL $rule: not checked, ${reason:-no result in $build}"
    fi
    echo "$line"
    case $line in
      PASS*) passed=$((passed + 1)) ;;
      *)     failed=$((failed + 1)) ;;
    esac
  done
  echo "$name: $passed passed, $failed failed"
  if [ "$failed" -eq 0 ]; then
    exit 0
  fi
  exit 1
}

require_tools() {
  for tool in "$@"; do
    command -v "$tool" > /dev/null || report "$tool not found"
  done
}

require_files() {
  for file in "$@"; do
    [ -f "$file" ] || report "missing $file"
  done
}

# CELL MODELS
# The standard cells come from the typical Liberty view. It has no model for the clock gate, which
# tests/netsim/kit_cells.v provides together with one-way pads.
liberty=$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib

write_cell_models() {
  timeout 120 yosys -q -l "$build/cells.log" \
    -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/stdcells.v" > /dev/null 2>&1 \
    || report "no cell models from $liberty, see $build/cells.log"
}

# Every master of a netlist needs a module. A missing one (a pad outside tests/netsim/kit_cells.v, or the
# clock gate sg13g2_lgcp_1, which yosys skips) is named here rather than in the compiler's first error.
require_models() {
  local netlist=$1
  shift
  local masters
  local missing
  masters=$(grep -oE '^ *[A-Za-z_][A-Za-z0-9_$]* +(#|\\\S+ +\(|[A-Za-z_][A-Za-z0-9_$]* *\()' "$netlist" \
    | awk '{print $1}' | grep -vxE 'module|input|output|inout|wire|assign' | sort -u)
  [ -n "$masters" ] || report "no cell instances found in $netlist"
  missing=$(comm -23 <(echo "$masters") \
    <(grep -ohE '^ *module +[A-Za-z_][A-Za-z0-9_$]*' "$@" | awk '{print $2}' | sort -u))
  if [ -n "$missing" ]; then
    report "no model for $(echo $missing | sed 's/ /, /g') in $netlist"
  fi
}

# VERILATOR
# Optimization is off for the C++ compiler, which halves the build of the flat netlist, while a
# simulated run stays below a few seconds.
verilate() {
  local top=$1
  local object=$2
  shift 2
  rm -rf "$object"
  timeout "${NETSIM_BUILD_TIMEOUT:-900}" verilator --binary --timing -j "${NETSIM_JOBS:-2}" \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL --top-module "$top" -Mdir "$object" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    "$@" > "$object.log" 2>&1 \
    || report "build failed, see $object.log"
}
