#!/bin/sh
# ============================================================================
# bench_runs.sh : every testbench run in the four-state simulator
# ============================================================================
# Usage: tools/sim/bench_runs.sh DESIGN_JSON OUTDIR
# The runs are the plusargs entries of the design description. A run passes
# when its last printed line is BENCH PASS.
set -u

design=$1
out=$2
mkdir -p "$out"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
python3 -c 'import json, sys; [print(r) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design" > "$out/runs.txt"

failures=0
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  poppy sim -f tb/sbl_tb.f --top sbl_tb --seed 1 --cache "$out/cache" $run +period_ns=$period \
    > "$out/$name.log" 2>&1
  last=$(grep -v '^\s*$' "$out/$name.log" | tail -n 1)
  if grep -q 'BENCH FAIL' "$out/$name.log" || [ "$last" != "BENCH PASS" ]; then
    echo "FAIL  $run: $last"
    failures=$((failures + 1))
  else
    echo "PASS  $run"
  fi
done < "$out/runs.txt"

[ "$failures" -eq 0 ]
