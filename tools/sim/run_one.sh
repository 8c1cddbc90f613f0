#!/bin/sh
# ============================================================================
# run_one.sh : one four-state simulation run
# ============================================================================
# Usage: tools/sim/run_one.sh FILE_LIST TOP LOG [PLUSARG ...]
# Exits 1 on $error or a failed assertion, as the simulator does. Each error
# is listed as "error at FILE:LINE" in LOG.errors.
set -u

list=$1
top=$2
log=$3
shift 3
cache=$(dirname "$log")/cache
mkdir -p "$cache"
: > "$log.errors"

poppy --version > "$log" 2>&1 || { echo "the simulator does not start, see $log"; exit 2; }
poppy sim -f "$list" --top "$top" --seed 1 --cache "$cache" "$@" >> "$log" 2>&1
status=$?
sed -n 's/^ERROR: \([^:]*:[0-9]*\):.*/error at \1/p' "$log" > "$log.errors"
exit $status
