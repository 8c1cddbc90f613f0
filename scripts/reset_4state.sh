#!/usr/bin/env bash
# ============================================================================
# reset_4state.sh : control outputs known after reset, four-state
# ============================================================================
# Usage: scripts/reset_4state.sh [--self-test]   (from the repository root)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${RESET_4STATE_WORK:-$root/build/owncheck/reset_4state}
time_limit=${RESET_4STATE_TIMEOUT:-300}
cd "$root" || exit 1

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
# The design files of the project testbench's list, with this driver in
# place of the testbench. RTL_DIR points at a spoiled copy in the self-test.
file_list() {
  local list=$1 rtl_dir=$2
  [ -f tb/sbl_tb.f ] || { echo "no tb/sbl_tb.f"; return 1; }
  grep -v -e '^+incdir+tb$' -e '^tb/sbl_tb' tb/sbl_tb.f \
    | sed "s|^rtl/|$rtl_dir/|" > "$list"
  echo "scripts/reset_4state_tb.sv" >> "$list"
  grep -q "^$rtl_dir/sbl.sv$" "$list" || { echo "rtl/sbl.sv is not in tb/sbl_tb.f"; return 1; }
}

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# Prints the run's summary and returns 0 on a pass, 1 on an unknown control
# output, 2 when the run could not be judged.
run_case() {
  local name=$1 rtl_dir=$2
  shift 2
  local dir=$work/$name
  rm -rf "$dir/run.log"
  mkdir -p "$dir"
  file_list "$dir/files.f" "$rtl_dir" || return 2

  local start=$SECONDS status
  timeout "$time_limit" tools/sim/run_one.sh "$dir/files.f" reset_4state_tb "$dir/run.log" "$@"
  status=$?
  printf '%-14s %4d s  exit %d  %s\n' "$name" $((SECONDS - start)) "$status" "$*"
  grep -E '^(reset held|init_done|samples with)' "$dir/run.log" | sed 's/^/    /'
  grep -E 'X at ' "$dir/run.log" | head -n 4 | sed 's/^.*X at /    X at /'

  grep -v reset_4state_tb "$dir/run.log.errors" | sort | uniq -c | head -n 4 | sed 's/^ */    /'

  # An error of the design's own assertions fails the run even when the
  # driver saw no unknown output.
  if [ "$status" -eq 124 ]; then
    echo "    timed out after $time_limit s"
    return 2
  elif grep -q 'RESET 4STATE FAIL' "$dir/run.log"; then
    return 1
  elif grep -q '^RESET 4STATE PASS' "$dir/run.log"; then
    [ "$status" -eq 0 ] && return 0
    return 1
  fi
  echo "    no verdict, see $dir/run.log"
  tail -n 5 "$dir/run.log" | sed 's/^/    /'
  return 2
}

# ----------------------------------------------------------------------------
# Main run
# ----------------------------------------------------------------------------
run_case minimum_reset "${RESET_4STATE_RTL:-rtl}"
result=$?
if [ "${1:-}" != "--self-test" ]; then
  [ $result -eq 0 ] && echo "RESET 4STATE PASS" || echo "RESET 4STATE FAIL"
  exit $result
fi

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each spoiled case must fail with the message named, not crash or pass.
[ $result -eq 0 ] || { echo "self-test needs the design to pass first"; exit 1; }
failures=0

expect_failure() {
  local name=$1 seen=$2
  shift 2
  run_case "$name" "$@"
  case $? in
    1) if cat "$work/$name/run.log" "$work/$name/run.log.errors" | grep -q -E "$seen"; then
         echo "PASS $name: failed as expected"
       else
         echo "FAIL $name: failed, but without \"$seen\""
         failures=$((failures + 1))
       fi ;;
    0) echo "FAIL $name: passed"; failures=$((failures + 1)) ;;
    *) echo "FAIL $name: could not be judged"; failures=$((failures + 1)) ;;
  esac
}

# the clearing pass counter of each partition without its reset
spoiled=$work/spoiled_rtl
rm -rf "$spoiled"
cp -r rtl "$spoiled"
sed -i '0,/^ *clear_row <= '"'"'0;$/{//d}' "$spoiled/sbl_way.sv"
if cmp -s rtl/sbl_way.sv "$spoiled/sbl_way.sv"; then
  echo "FAIL no_clear_row_reset: the reset line of clear_row was not found"
  failures=$((failures + 1))
else
  expect_failure no_clear_row_reset 'X at .*init_done' "$spoiled"
fi

# both resets released after one clock edge
expect_failure short_reset 'error at rtl/|X at ' rtl +reset_cycles=1 +pclk_periods=1

[ $failures -eq 0 ] && echo "RESET 4STATE SELF-TEST PASS" || echo "RESET 4STATE SELF-TEST FAIL"
[ $failures -eq 0 ]
