#!/usr/bin/env bash
set -u

usage="usage: scripts/bist_netlist.sh --netlist FILE [--build DIR] [--drop-fault CASE] [--swap-groups GROUP,GROUP]"
name=bist_netlist
netlist=""
build=build/netsim/bist
drop_fault=""
swap_groups=""

while [ $# -gt 0 ]; do
  if [ -z "${2:-}" ]; then
    echo "$usage"
    exit 2
  fi
  case $1 in
    --netlist)     netlist=$(realpath -m "$2") ;;
    --build)       build=$2 ;;
    --drop-fault)  drop_fault=$2 ;;
    --swap-groups) swap_groups=$2 ;;
    *)             echo "$usage"; exit 2 ;;
  esac
  shift 2
done

cd "$(dirname "$0")/.." || exit 1
mkdir -p "$build" || exit 1
rm -f "$build"/*.result

# CASES
# The clean case runs on the kit's models. The others run on copies of them that hold one stuck cell,
# chosen at run time, so that every fault shares one build. nofault runs that build with no cell armed.
# case, macro, stuck value, bit, address
cases=(
  "clean"
  "nofault"
  "cld0 u_cld0 1 5 163"
  "cld1 u_cld1 0 63 0"
  "chd0 u_chd0 1 40 511"
  "chd1 u_chd1 0 32 300"
  "olb0 u_olb0 0 31 1"
  "olb1 u_olb1 1 0 510"
)
macros=(u_cld0 u_cld1 u_chd0 u_chd1 u_olb0 u_olb1)   # bit 0 of the BIST register first
declare -A group_shift=([cld]=0 [chd]=2 [olb]=4)
starts=(pad spi)

rules=()
fault_cases=()
for entry in "${cases[@]}"; do
  read -r case macro _ <<< "$entry"
  [ -n "${macro:-}" ] && fault_cases+=("$case")
  for start in "${starts[@]}"; do
    rules+=("${case}_${start}_length" "${case}_${start}_pads" "${case}_${start}_registers")
  done
done

source scripts/netsim_common.sh

# Options that spoil the expectations, for the bad run
if [ -n "$drop_fault" ] && [[ " ${fault_cases[*]} " != *" $drop_fault "* ]]; then
  echo "--drop-fault takes one of: ${fault_cases[*]}"
  exit 2
fi
if [ -n "$swap_groups" ]; then
  IFS=, read -r first_group second_group <<< "$swap_groups"
  if [ -z "${group_shift[${first_group:-none}]:-}" ] || [ -z "${group_shift[${second_group:-none}]:-}" ] \
    || [ "$first_group" = "$second_group" ]; then
    echo "--swap-groups takes two of: ${!group_shift[*]}, for example cld,olb"
    exit 2
  fi
fi

expected_flags() {
  local macro=$1
  local flags=0
  for index in "${!macros[@]}"; do
    if [ "${macros[$index]}" = "$macro" ]; then
      flags=$((1 << index))
    fi
  done
  if [ -n "$swap_groups" ]; then
    local first=${group_shift[$first_group]}
    local second=${group_shift[$second_group]}
    local first_bits=$(((flags >> first) & 3))
    local second_bits=$(((flags >> second) & 3))
    flags=$(((flags & ~(3 << first) & ~(3 << second)) | (first_bits << second) | (second_bits << first)))
  fi
  printf '%02x' "$flags"
}

# TOOLS AND FILES
[ -n "$netlist" ] || report "no netlist given"
require_tools yosys verilator timeout sed
bench=(tests/bist/sram_fault.sv tests/bist/bist_tb.sv)
sram_core=$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
models=(
  tests/netsim/kit_cells.v
  "$srams/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram_core"
)
require_files "$netlist" "${bench[@]}" "$liberty" "${models[@]}"

# FAULT NETLIST
# Every macro's master is renamed to a copy that carries the macro's name down to sram_fault.
declare -A fault_masters=()
renames=()
for macro in "${macros[@]}"; do
  instance_pattern="u_core\\.$macro\\.u_mem"
  master=$(grep -m 1 -oE "^ *RM_IHPSG13_\w+ +\\\\$instance_pattern " "$netlist" | awk '{print $1}')
  [ -n "$master" ] || report "no macro u_core.$macro.u_mem in $netlist"
  fault_masters[$master]=1
  renames+=(-e "s/^( *)$master +(\\\\$instance_pattern )/\1${master}_fault #(.MACRO(\"$macro\")) \2/")
done
sed -E "${renames[@]}" "$netlist" > "$build/netlist_fault.v"
[ "$(grep -c '_fault #(.MACRO("u_' "$build/netlist_fault.v")" -eq ${#macros[@]} ] \
  || report "the fault masters could not be placed in $build/netlist_fault.v"

# FAULT MODELS
fault_models=()
for master in "${!fault_masters[@]}"; do
  sed -e "s/^module $master (/module ${master}_fault #(parameter string MACRO = \"\") (/" \
    -e 's/SRAM_1P_behavioral_bm_bist #(/SRAM_1P_behavioral_bm_bist_fault #(.MACRO(MACRO),/' \
    "$srams/verilog/$master.v" > "$build/${master}_fault.sv"
  [ "$(grep -c "^module ${master}_fault " "$build/${master}_fault.sv")" -eq 1 ] \
    && grep -q 'SRAM_1P_behavioral_bm_bist_fault #(.MACRO(MACRO),' "$build/${master}_fault.sv" \
    || report "no fault copy of $master"
  fault_models+=("$build/${master}_fault.sv")
done

# The read register of the core model takes its word through sram_fault. Reads with a write through
# keep the kit's path, which the March elements never use.
sed -e 's/^module SRAM_1P_behavioral_bm_bist (/module SRAM_1P_behavioral_bm_bist_fault (/' \
  -e 's/^parameter *P_ADDR_WIDTH *= *[0-9]*;/&\nparameter string MACRO = "";/' \
  -e 's/^always @(posedge CLK_MUX) begin/wire [P_DATA_WIDTH-1:0] read_word;\nsram_fault #(.WIDTH(P_DATA_WIDTH), .ADDR_WIDTH(P_ADDR_WIDTH), .MACRO(MACRO)) u_fault (.addr(ADDR_MUX), .word(memory[ADDR_MUX]), .read_word(read_word));\n\n&/' \
  -e 's/dr_r<=memory\[ADDR_MUX\];/dr_r<=read_word;/' \
  "$sram_core" > "$build/sram_core_fault.sv"
for edit in '^module SRAM_1P_behavioral_bm_bist_fault (' '^parameter string MACRO' '^sram_fault #' 'dr_r<=read_word;'; do
  [ "$(grep -c "$edit" "$build/sram_core_fault.sv")" -eq 1 ] || report "no fault copy of $sram_core at '$edit'"
done
fault_models+=("$build/sram_core_fault.sv")

# BUILD
write_cell_models
require_models "$netlist" "${bench[@]}" "$build/stdcells.v" "${models[@]}"
require_models "$build/netlist_fault.v" "${bench[@]}" "$build/stdcells.v" "${models[@]}" "${fault_models[@]}"
verilate bist_tb "$build/obj_clean" "${bench[@]}" "$netlist" "$build/stdcells.v" "${models[@]}"
verilate bist_tb "$build/obj_fault" "${bench[@]}" "$build/netlist_fault.v" "$build/stdcells.v" "${models[@]}" \
  "${fault_models[@]}"

# RUNS
# A run that stops fails its own rules and leaves the other runs to go on.
for entry in "${cases[@]}"; do
  read -r case macro value bit address <<< "$entry"
  arguments=("+case=$case" "+expect_flags=$(expected_flags "${macro:-}")")
  object=obj_fault
  if [ "$case" = clean ]; then
    object=obj_clean
  elif [ -z "${macro:-}" ] || [ "$case" = "$drop_fault" ]; then
    arguments+=(+fault=none)
  else
    arguments+=("+fault=$macro" "+fault_value=$value" "+fault_bit=$bit" "+fault_address=$address")
  fi

  for start in "${starts[@]}"; do
    label=${case}_$start
    timeout "${NETSIM_TIMEOUT:-300}" "$build/$object/Vbist_tb" "${arguments[@]}" "+start=$start" \
      > "$build/$label.log" 2>&1
    status=$?
    reason=""
    if [ "$status" -eq 124 ]; then
      reason="run timed out"
    elif [ "$status" -ne 0 ] || ! grep -q '^bist_tb: done' "$build/$label.log"; then
      reason="run stopped with status $status"
    fi
    if [ -n "$reason" ]; then
      for rule in length pads registers; do
        echo "FAIL ${label}_$rule: not checked, $reason, see $build/$label.log"
      done > "$build/$label.result"
    else
      grep -E '^(PASS|FAIL) ' "$build/$label.log" > "$build/$label.result"
    fi
  done
done
report ""
