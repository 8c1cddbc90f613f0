#!/bin/sh
# ============================================================================
# seed_table.sh : every test of both testbenches, at both periods, seeds 1-10
# ============================================================================
# Usage: scripts/seed_table.sh [top|way|both] [JOBS]   (from the repository root)
#
# Builds the top's and the partition's testbench on the RTL with Verilator,
# runs each test at 0.941 and 0.889 ns with +seed=1 to +seed=10, and writes
# $BUILD/seeds/table.csv (bench, test, period_ns, seed, verdict, seconds,
# last line) and one log a run. A run passes only on a last line of
# "BENCH PASS"; anything else, a crash or a time-out included, is a fail.
# Exit status 1 if any run failed.
set -u
run_one() {   # bench test period seed
  b=$1; t=$2; p=$3; s=$4
  out=$OUT
  log=$out/$b.$t.$p.$s.log
  case $b in top) exe=$out/top.obj/sbl_tb ;; *) exe=$out/way.obj/sbl_way_tb ;; esac
  start=$(date +%s)
  timeout 1800 "$exe" +test="$t" +seed="$s" +period_ns="$p" \
    +verilator+rand+reset+2 +verilator+seed+7 > "$log" 2>&1
  rc=$?
  finish=$(date +%s)
  last=$(grep -v '^- ' "$log" | tail -n 1 | tr ',' ';')
  if [ "$last" = "BENCH PASS" ] && [ $rc -eq 0 ]; then v=PASS; else v=FAIL; fi
  [ $rc -eq 124 ] && last="time-out after 1800 s"
  echo "$b,$t,$p,$s,$v,$((finish - start)),$last"
}
if [ "${1:-}" = --one ]; then
  shift
  run_one "$@"
  exit 0
fi
which=${1:-both}
jobs=${2:-8}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-build}
case $build in /*) ;; *) build=$root/$build ;; esac
out=$build/seeds
OUT=$out
export OUT
mkdir -p "$out"
cd "$root" || exit 1

top_tests="workload learn resets apb ecc code stash relocation aging blocks"
way_tests="workload lookup hash ecc access lease resets mixed"
periods="0.941 0.889"

build_bench() {   # name top filelist-args...
  name=$1; top=$2; shift 2
  verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique \
    "$@" --top-module "$top" \
    --Mdir "$out/$name.obj" -o "$top" > "$out/$name.build.log" 2>&1 || {
      echo "build of $name failed, see $out/$name.build.log"; exit 1; }
}

list=$out/runs.txt
: > "$list"
if [ "$which" = top ] || [ "$which" = both ]; then
  build_bench top sbl_tb -f tb/sbl_tb.f
  for p in $periods; do for t in $top_tests; do for s in 1 2 3 4 5 6 7 8 9 10; do
    echo "top $t $p $s" >> "$list"
  done; done; done
fi
if [ "$which" = way ] || [ "$which" = both ]; then
  way_files=$(python3 -c 'import json; d = json.load(open("designs/sbl_way.json")); print(" ".join(d["files"] + ["macros/fakeram_256x128.v", "macros/fakeram_256x64.v", "tb/cells/ICGx1_ASAP7_75t_R.v"] + d["bench"]["files"]))')
  # shellcheck disable=SC2086
  build_bench way sbl_way_tb $way_files
  for p in $periods; do for t in $way_tests; do for s in 1 2 3 4 5 6 7 8 9 10; do
    echo "way $t $p $s" >> "$list"
  done; done; done
fi


echo "bench,test,period_ns,seed,verdict,seconds,last_line" > "$out/table.csv"
xargs -P "$jobs" -L 1 "$root/scripts/seed_table.sh" --one < "$list" \
  | sort -t, -k1,1 -k2,2 -k3,3r -k4,4n >> "$out/table.csv"
fails=$(grep -c ',FAIL,' "$out/table.csv")
runs=$(($(wc -l < "$out/table.csv") - 1))
echo "seed table: $runs runs, $fails failed ($out/table.csv)"
[ "$runs" -eq "$(wc -l < "$list")" ] || { echo "seed table: runs missing"; exit 1; }
[ "$fails" -eq 0 ]
