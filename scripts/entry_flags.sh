#!/usr/bin/env bash
# ============================================================================
# entry_flags.sh : directed entry-register testbench at both grades
# ============================================================================
# Usage: scripts/entry_flags.sh   (from the repository root)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${ENTRY_FLAGS_WORK:-$root/build/owncheck/entry_flags}
time_limit=${ENTRY_FLAGS_TIMEOUT:-120}
periods="0.941 0.889"
cd "$root" || exit 1

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
# The design files of the project testbench's list, with the directed
# testbench in place of the project one.
mkdir -p "$work"
list=$work/files.f
[ -f tb/sbl_tb.f ] || { echo "no tb/sbl_tb.f"; echo "ENTRY FLAGS FAIL"; exit 1; }
[ -f tests/sbl_entry_flags_tb.sv ] || { echo "no tests/sbl_entry_flags_tb.sv"; echo "ENTRY FLAGS FAIL"; exit 1; }
grep -v -e '^+incdir+tb$' -e '^+define+' -e '^tb/sbl_tb' tb/sbl_tb.f > "$list"
echo "tests/sbl_entry_flags_tb.sv" >> "$list"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes only on exit 0 with BENCH PASS as its last bench line and no
# error of the design's assertions. Anything else fails, a missing verdict
# too.
failed=0
for period in $periods; do
  log=$work/run_$period.log
  rm -f "$log" "$log.errors"
  timeout "$time_limit" tools/sim/run_one.sh "$list" sbl_entry_flags_tb "$log" +period_ns="$period"
  status=$?
  grep '^BENCH ERROR' "$log" 2>/dev/null | head -n 6 | sed 's/^/    /'
  last=$(grep '^BENCH ' "$log" 2>/dev/null | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "FAIL $period ns: timed out after $time_limit s"
    failed=1
  elif [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ ! -s "$log.errors" ]; then
    echo "PASS $period ns"
  else
    echo "FAIL $period ns: exit $status, ${last:-no verdict}, see $log"
    failed=1
  fi
done

[ $failed -eq 0 ] && echo "ENTRY FLAGS PASS" || echo "ENTRY FLAGS FAIL"
exit $failed
