#!/usr/bin/env bash
# ============================================================================
# test_stage_checks.sh : stage checks fail on spoiled inputs
# ============================================================================
# Each case runs the partition's floorplan stage in a scratch folder with one
# spoiled input and passes only if the stage stops with its own check.
set -u

netlist=${1:?usage: test_stage_checks.sh NETLIST SDC}
sdc=${2:?usage: test_stage_checks.sh NETLIST SDC}
make_command=${MAKE_COMMAND:-make -f tools/tools.mk -f flow/flow.mk}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/stage_checks.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

sdc_dir=$(dirname "$sdc")
failures=0

run_case() {
  local name=$1 message=$2 case_sdc=$3 hooks=$4
  local build=$scratch/$name/build
  mkdir -p "$build"
  if $make_command BUILD="$build" HOOKS_DIR="$hooks" \
      sbl_way_NETLIST="$netlist" sbl_way_SDC="$case_sdc" sbl_way-floorplan > "$scratch/$name.log" 2>&1; then
    echo "FAIL $name: the floorplan stage passed"
    failures=$((failures + 1))
  elif grep -q "check failed: $message" "$build/sbl_way/logs/1_floorplan.log"; then
    echo "PASS $name: stopped with \"check failed: $message\""
    grep -B1 "check failed: $message" "$build/sbl_way/logs/1_floorplan.log" | head -n 1 | sed 's/^ */     /'
  else
    echo "FAIL $name: the stage stopped, but not with \"$message\""
    tail -n 5 "$build/sbl_way/logs/1_floorplan.log" 2>/dev/null || tail -n 5 "$scratch/$name.log"
    failures=$((failures + 1))
  fi
}

spoiled_sdc() {
  local name=$1 edit=$2
  mkdir -p "$scratch/$name/sdc"
  cp "$sdc_dir"/*.sdc "$sdc_dir"/*.tcl "$scratch/$name/sdc/"
  sed -i "$edit" "$scratch/$name/sdc/"*.tcl "$scratch/$name/sdc/$(basename "$sdc")"
  echo "$scratch/$name/sdc/$(basename "$sdc")"
}

hook() {
  local name=$1 text=$2
  mkdir -p "$scratch/$name/hooks"
  printf '%s\n' "$text" > "$scratch/$name/hooks/floorplan.tcl"
  echo "$scratch/$name/hooks"
}

none=$scratch/no_hooks
mkdir -p "$none"

# constraint that matches nothing
run_case unmatched "constraints that match nothing" \
  "$(spoiled_sdc unmatched '$a set_false_path -from [get_pins no_such_register/CLK]')" "$none"

# outputs without a budget
run_case unconstrained "timing setup" \
  "$(spoiled_sdc unconstrained '/^ *rd_data\* /d')" "$none"

# banks of a pair laid over each other
run_case macro_overlap "macro placement" "$sdc" "$(hook macro_overlap 'set bank_channel -10.0')"

# one M6 strap in the band only, so the banks' straps reach no grid
run_case open_supply "power grid of VDD" "$sdc" \
  "$(hook open_supply 'set strap_m6 {width 0.288 spacing 0.096 pitch 500.000 offset 0.513}')"

echo "$((4 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
