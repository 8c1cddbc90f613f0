#!/usr/bin/env bash
# ============================================================================
# reset_grade.sh : minimum-length resets at each clock grade
# ============================================================================
# Usage: scripts/reset_grade.sh [--self-test]   (from the repository root)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${RESET_GRADE_WORK:-$root/build/owncheck/reset_grade}
time_limit=${RESET_GRADE_TIMEOUT:-120}
periods=${RESET_GRADE_PERIODS:-889 941}
cases="core apb both"
cd "$root" || exit 1

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
# The design files of the project testbench's list, with this driver in
# place of the testbench. The self-test points RTL_DIR at a spoiled copy.
file_list() {
  local list=$1 rtl_dir=$2
  [ -f tb/sbl_tb.f ] || { echo "    no tb/sbl_tb.f"; return 1; }
  [ -f scripts/reset_grade_tb.sv ] || { echo "    no scripts/reset_grade_tb.sv"; return 1; }
  grep -v -e '^+incdir+tb$' -e '^tb/sbl_tb' tb/sbl_tb.f \
    | sed "s|^rtl/|$rtl_dir/|" > "$list"
  echo "scripts/reset_grade_tb.sv" >> "$list"
  grep -q "^$rtl_dir/sbl.sv$" "$list" || { echo "    rtl/sbl.sv is not in tb/sbl_tb.f"; return 1; }
}

# ----------------------------------------------------------------------------
# Reset length
# ----------------------------------------------------------------------------
# presetn is held for 4 pclk periods (40 ns) and rst_n for the fewest whole
# clk cycles that cover 40 ns at the grade's period.
minimum_cycles() {
  echo $(( (40000 + $1 - 1) / $1 ))
}

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# Prints the run's summary and returns 0 on a pass, 1 on a failure found by
# the driver or the design's assertions, 2 when the run could not be judged.
run_case() {
  local name=$1 rtl_dir=$2
  shift 2
  local dir=$work/$name
  rm -f "$dir/run.log" "$dir/run.log.errors"
  mkdir -p "$dir"
  file_list "$dir/files.f" "$rtl_dir" || return 2

  local start=$SECONDS status
  timeout "$time_limit" tools/sim/run_one.sh "$dir/files.f" reset_grade_tb "$dir/run.log" "$@"
  status=$?
  printf '%-26s %4d s  exit %d  %s\n' "$name" $((SECONDS - start)) "$status" "$*"
  [ -f "$dir/run.log" ] || { echo "    no log"; return 2; }
  grep -E '^(clk |reset [0-9]|[0-9]+ resets)' "$dir/run.log" | sed 's/^/    /'
  grep -E 'FAIL at ' "$dir/run.log" | head -n 6 | sed 's/^.*FAIL at /    FAIL at /'
  grep -v reset_grade_tb "$dir/run.log.errors" 2>/dev/null | sort | uniq -c | head -n 4 | sed 's/^ */    /'

  if [ "$status" -eq 124 ]; then
    echo "    timed out after $time_limit s"
    return 2
  elif grep -q '^RESET GRADE FAIL' "$dir/run.log"; then
    return 1
  elif grep -q '^RESET GRADE PASS' "$dir/run.log"; then
    # An error of the design's own assertions fails a run that the driver
    # passed.
    [ "$status" -eq 0 ] && [ ! -s "$dir/run.log.errors" ] && return 0
    [ "$status" -eq 1 ] && return 1
    echo "    exit $status after the verdict line"
    return 2
  fi
  echo "    no verdict, see $dir/run.log"
  tail -n 5 "$dir/run.log" | sed 's/^/    /'
  return 2
}

# ----------------------------------------------------------------------------
# Every grade and case
# ----------------------------------------------------------------------------
all_cases() {
  local rtl_dir=$1 failed=0 period cycles test_case
  for period in $periods; do
    cycles=$(minimum_cycles "$period")
    for test_case in $cases; do
      run_case "${period}ps_$test_case" "$rtl_dir" +case="$test_case" +period_ps="$period" \
        +reset_cycles="$cycles" +pclk_periods=4
      case $? in
        0) echo "PASS ${period}ps $test_case" ;;
        1) echo "FAIL ${period}ps $test_case"; failed=1 ;;
        *) echo "FAIL ${period}ps $test_case: could not be judged"; failed=1 ;;
      esac
    done
  done
  return $failed
}

all_cases "${RESET_GRADE_RTL:-rtl}"
result=$?
if [ "${1:-}" != "--self-test" ]; then
  [ $result -eq 0 ] && echo "RESET GRADE PASS" || echo "RESET GRADE FAIL"
  exit $result
fi

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each bad input must fail with the message named, not crash or pass.
[ $result -eq 0 ] || { echo "self-test needs the design to pass first"; exit 1; }
failures=0
caught=""

expect_failure() {
  local name=$1 seen=$2
  shift 2
  run_case "$name" "$@"
  case $? in
    1) if grep -q -E "$seen" "$work/$name/run.log"; then
         echo "PASS $name: failed as expected"
         caught="$caught $name"
       else
         echo "FAIL $name: failed, but without \"$seen\""
         failures=$((failures + 1))
       fi ;;
    0) echo "FAIL $name: passed"; failures=$((failures + 1)) ;;
    *) echo "FAIL $name: could not be judged"; failures=$((failures + 1)) ;;
  esac
}

# Copies the RTL, applies one Perl substitution to one file and refuses an
# edit that changed nothing.
spoil() {
  local name=$1 file=$2 edit=$3
  local copy=$work/spoiled/$name
  rm -rf "$copy"
  mkdir -p "$work/spoiled"
  cp -r rtl "$copy"
  perl -0pi -e "$edit" "$copy/$file"
  if cmp -s "rtl/$file" "$copy/$file"; then
    echo "FAIL $name: the edit of $file found nothing"
    failures=$((failures + 1))
    return 1
  fi
}

period=889
cycles=$(minimum_cycles $period)
grade="+period_ps=$period +reset_cycles=$cycles +pclk_periods=4"

# lrn_ready without the port's reset gate
if spoil lrn_ready_ungated sbl.sv 's/(assign lrn_ready = queue_ready) & rst_n (& rst_core_n;)/$1 $2/'; then
  # shellcheck disable=SC2086
  expect_failure lrn_ready_ungated 'lrn_ready high in reset cycle 1 ' "$work/spoiled/lrn_ready_ungated" \
    +case=core $grade
fi

# descriptor valid register on the core copy of the reset
if spoil descriptor_core_copy sbl_keybuild.sv 's/if \(!rst_n\) begin(\s+c0_valid <= )/if (!rst_core_n) begin$1/'; then
  # shellcheck disable=SC2086
  expect_failure descriptor_core_copy 'verdict missing|with no descriptor due' \
    "$work/spoiled/descriptor_core_copy" +case=core $grade
fi

# APB side's view of the core reset to "in reset" after presetn
if spoil core_view_in_reset sbl_reset.sv 's/\.RESET_VALUE \(1.b1\)/.RESET_VALUE (1'"'"'b0)/'; then
  # shellcheck disable=SC2086
  expect_failure core_view_in_reset 'first access after presetn' "$work/spoiled/core_view_in_reset" \
    +case=apb $grade
fi

# a core reset of two cycles, which the APB side never sees
expect_failure short_core_reset 'write in flight|no apb_ready|slverr' rtl +case=core \
  +period_ps=$period +reset_cycles=2 +pclk_periods=4

echo "bad inputs that failed:${caught:- none}"
[ $failures -eq 0 ] && echo "RESET GRADE SELF-TEST PASS" || echo "RESET GRADE SELF-TEST FAIL"
[ $failures -eq 0 ]
