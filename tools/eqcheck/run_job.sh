#!/usr/bin/env bash
# ============================================================================
# run_job.sh : write an equivalence job and run it
# ============================================================================
# Usage: tools/eqcheck/run_job.sh KIND LEVEL NETLIST SYNTH_DIR
#   KIND       synth (the synthesized netlist) or scan (a placed netlist with
#              its chains stitched)
#   SYNTH_DIR  the level's synthesis folder, for its libraries and stages
# The environment gives RTL_FILES, SYNTH_BLACKBOXES and EQ_RUN.
set -euo pipefail

kind=$1
level=$2
netlist=$3
synth_dir=$4
here=$(dirname "$(realpath "$0")")

case $kind in
  synth | scan) ;;
  *) echo "run_job.sh: KIND is synth or scan, not $kind" >&2; exit 2 ;;
esac
case $level in
  sbl_way) clocks="'clk'" ;;
  sbl)     clocks="'clk', 'pclk'" ;;
  *) echo "run_job.sh: unknown level $level" >&2; exit 2 ;;
esac

# The checker refuses a path through a symbolic link and inputs in its own
# working folder, so the job runs in the real folder with its inputs one
# folder below.
build=$(realpath build)
work=$build/eq/$level-$kind
rm -rf "$work"
mkdir -p "$work/in"

libs=()
while read -r lib; do
  [ -n "$lib" ] && libs+=("$lib")
done < "$synth_dir/$level.libs"

# ------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------
ref_options=(--top "$level" --ignore-assertions)
for lib in "${libs[@]}"; do
  ref_options+=(--lib "$lib")
done
for box in ${SYNTH_BLACKBOXES:-}; do
  ref_options+=(--blackbox "$box")
done
if [ "$kind" = scan ]; then
  ref_options+=(--remove-port scan_out)
fi
# shellcheck disable=SC2086
gatesyn ref "${ref_options[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# ------------------------------------------------------------------------
# Netlist and hints
# ------------------------------------------------------------------------
if [ "$kind" = scan ]; then
  python3 "$here/drop_outputs.py" "$level" scan_out < "$netlist" > "$work/in/net.v"
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$synth_dir/stages" "$work/in/stages"

# ------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$level|g" \
    -e "s|@LIBS@|${lib_list%, }|" \
    -e "s|@CLOCKS@|$clocks|" \
    -e "s|@WALL@|${EQ_WALL:-3600}|" \
    -e "s|@THREADS@|${EQ_THREADS:-4}|" \
    "$here/$kind.job.in" > "$work/job.yaml"

# Several clocks leave glitches and crossings to the crossing check.
if [ "$level" = sbl ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

# ------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------
# Only exit 0 is a proof. 1 is a difference, and 2 is no answer, which can
# hide a real fault.
cd "$work"
status=0
$EQ_RUN job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "run_job.sh: $level $kind is not proved equal (exit $status), see $work" >&2
  exit 1
fi
echo "run_job.sh: $level $kind proved equal to the RTL"
