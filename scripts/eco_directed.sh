#!/bin/sh
# ============================================================================
# eco_directed.sh : the ECO's directed test on the frozen and patched RTL
# ============================================================================
# Usage: scripts/eco_directed.sh WORK ECO_SRC [--self-test]
#
# Runs the patched testbenches' test "static" (static bindings across the
# lease limit and the epoch wrap, read by the aging pass) in the four-state
# simulator, in the top's testbench and in the partition's own, each at
# 941 and at 889 ps, once on the frozen RTL (rtl/) and once on the patched
# RTL (ECO_SRC/rtl). The test must fail on the frozen RTL with a bench
# failure, not a build error, and pass on the patched RTL. WORK/results.txt
# gives each run's verdict and first error.
#
# --self-test gives the patched RTL in place of the frozen one to the
# partition's run, so that the frozen expectation meets a pass, and the
# check must fail.
set -u

work=$1
eco_src=$(cd "$2" && pwd) || { echo "FAIL no patched sources in $2"; exit 1; }
self_test=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
run_one=$root/tools/sim/run_one.sh
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root" || exit 1

for file in "$eco_src/applied.txt" "$eco_src/tb/sbl_tb.f" "$eco_src/tb/sbl_way_tb.sv" "$run_one"; do
  [ -s "$file" ] || { echo "FAIL missing $file"; exit 1; }
done

# File lists: the RTL from one tree, the patched testbenches always.
way_list() {  # RTL_DIR LIST
  {
    for unit in sbl_pkg sbl_sram_sp sbl_clock_gate sbl_way_hash sbl_way_check sbl_way; do
      echo "$1/$unit.sv"
    done
    echo "$root/macros/fakeram_256x128.v"
    echo "$eco_src/tb/cells/ICGx1_ASAP7_75t_R.v"
    echo "$eco_src/tb/sbl_way_tb_pkg.sv"
    echo "$eco_src/tb/sbl_way_tb.sv"
  } > "$2"
}

top_list() {  # RTL_DIR LIST
  sed -e "s|^+incdir+tb|+incdir+$eco_src/tb|" -e "s|^rtl/|$1/|" -e "s|^tb/|$eco_src/tb/|" \
      -e "s|^macros/|$root/macros/|" "$eco_src/tb/sbl_tb.f" > "$2"
  grep -q "^$1/sbl.sv\$" "$2" || { echo "FAIL the top's file list names no $1/sbl.sv"; exit 1; }
}

frozen_rtl=$root/rtl
[ "$self_test" = "--self-test" ] && frozen_rtl=$eco_src/rtl
way_list "$frozen_rtl" "$work/way.frozen.f"
way_list "$eco_src/rtl" "$work/way.eco.f"
top_list "$root/rtl" "$work/top.frozen.f"
top_list "$eco_src/rtl" "$work/top.eco.f"
cp "$work/top.frozen.f" "$work/top.frozen.889.f"
cp "$work/way.frozen.f" "$work/way.frozen.889.f"
cp "$work/way.eco.f" "$work/way.eco.889.f"
cp "$work/top.eco.f" "$work/top.eco.889.f"

# The runs go side by side, both benches at both speed grades.
run() {  # NAME TOP PLUSARG...
  name=$1
  top=$2
  shift 2
  sh "$run_one" "$work/$name.f" "$top" "$work/$name.log" "$@"
  echo $? > "$work/$name.status"
}
rm -f "$work"/*.status
if [ "$self_test" = "--self-test" ]; then
  runs="way.frozen"
  run way.frozen sbl_way_tb +test=static +seed=12
else
  runs="way.frozen way.eco way.frozen.889 way.eco.889 top.frozen top.eco top.frozen.889 top.eco.889"
  run way.frozen sbl_way_tb +test=static +seed=12 &
  run way.eco sbl_way_tb +test=static +seed=12 &
  run way.frozen.889 sbl_way_tb +test=static +seed=12 +period_ns=0.889 &
  run way.eco.889 sbl_way_tb +test=static +seed=12 +period_ns=0.889 &
  run top.frozen sbl_tb +test=static +seed=13 +period_ns=0.941 &
  run top.eco sbl_tb +test=static +seed=13 +period_ns=0.941 &
  run top.frozen.889 sbl_tb +test=static +seed=13 +period_ns=0.889 &
  run top.eco.889 sbl_tb +test=static +seed=13 +period_ns=0.889 &
  wait
fi

failures=0
{
  printf '%-12s %-8s %-6s %-28s %s\n' run expected exit verdict "first error"
  for name in $runs; do
    status=$(cat "$work/$name.status" 2>/dev/null || echo none)
    verdict=$(grep '^BENCH \(PASS\|FAIL\)' "$work/$name.log" | tail -n 1)
    first=$(grep -m 1 '^BENCH ERROR' "$work/$name.log" | cut -c1-110)
    case $name in
      *.frozen|*.frozen.889) expected=FAIL ;;
      *) expected=PASS ;;
    esac
    ok=no
    if [ "$expected" = PASS ]; then
      [ "$status" = 0 ] && [ "$verdict" = "BENCH PASS" ] && ok=yes
    else
      # a build error or a crash gives no bench verdict and counts as a miss;
      # the partition's bench reports its failure without a failing exit
      case $verdict in "BENCH FAIL"*) ok=yes ;; esac
    fi
    [ "$ok" = yes ] || failures=$((failures + 1))
    printf '%-12s %-8s %-6s %-28s %s\n' "$name" "$expected" "$status" "${verdict:-no verdict}" "${first:--}"
  done
} > "$work/results.txt"
cat "$work/results.txt"

if [ "$self_test" = "--self-test" ]; then
  if [ "$failures" -gt 0 ]; then
    echo "PASS self-test: the patched RTL given as the frozen one is caught"
    echo "ECO DIRECTED SELF-TEST PASS"
    exit 0
  fi
  echo "FAIL self-test: the patched RTL given as the frozen one was not caught"
  echo "ECO DIRECTED SELF-TEST FAIL"
  exit 1
fi
if [ "$failures" -gt 0 ]; then
  echo "ECO DIRECTED FAIL ($failures of 4 runs not as expected)"
  exit 1
fi
echo "ECO DIRECTED PASS (fails on the frozen RTL, passes on the patched RTL, in both testbenches)"
