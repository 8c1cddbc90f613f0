#!/bin/sh
# ============================================================================
# run.sh : check the Murphi models and their mutants
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$repo/build/model/murphi}
limit=300
threads=4
mutants=yes
[ "${1:-}" = "--design-only" ] && mutants=no

if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL: rumur not found (Debian package rumur)"
    exit 1
fi
mkdir -p "$work"
failures=0

# Build and run one variant. A design variant must end with no error, a
# mutant must end with the error named for it, and either one within the
# time limit.
check() {
    model=$1
    mutant=$2
    expect=$3
    name=$(basename "$model" .m)_m$mutant
    sed "s/^\(  MUTANT *: \)0;/\1$mutant;/" "$here/$model" > "$work/$name.m"
    if ! grep -q "^  MUTANT *: $mutant;" "$work/$name.m"; then
        echo "FAIL  $model mutant $mutant: constant not found"
        failures=$((failures + 1))
        return
    fi

    if ! rumur --threads $threads --output "$work/$name.c" "$work/$name.m" > "$work/$name.rumur.log" 2>&1 ||
       ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
        echo "FAIL  $model mutant $mutant: does not build, see $work/$name.*.log"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout $limit "$work/$name" > "$work/$name.log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/$name.log" | tail -1)
    found=$(grep -A2 "error trace for the error" "$work/$name.log" | sed -n '3s/^[[:space:]]*//p')

    if [ $rc -eq 124 ]; then
        verdict=FAIL
        found="past the limit of $limit s"
    elif [ "$mutant" = 0 ]; then
        if [ $rc -eq 0 ] && grep -q "No error found" "$work/$name.log"; then verdict=PASS; else verdict=FAIL; fi
    else
        case "$found" in
            *"$expect"*) verdict=PASS ;;
            *) verdict=FAIL ;;
        esac
    fi
    [ $verdict = FAIL ] && failures=$((failures + 1))
    variant="mutant $mutant"
    [ "$mutant" = 0 ] && variant=design
    printf '%-5s %-11s %-9s %10s states %5s s  %s\n' "$verdict" "$model" "$variant" "${states:-?}" "$seconds" "$found"
}

check sbl_msg.m  0 ""
check sbl_pipe.m 0 ""

if [ $mutants = yes ]; then
    check sbl_msg.m  1 "invariant \"one access outstanding per partition\" failed"
    check sbl_msg.m  2 "result of an earlier search taken as live"
    check sbl_msg.m  3 "second access to a partition before acc_done"
    check sbl_msg.m  4 "result of an earlier search taken as live"
    check sbl_pipe.m 1 "false miss of a bound key"
    check sbl_pipe.m 2 "R2: a bound entry is overwritten before its copy is written"
    check sbl_pipe.m 3 "R2: a bound entry is overwritten before its copy is written"
    check sbl_pipe.m 4 "engine makes no progress with an idle pipeline"
fi

if [ $failures -ne 0 ]; then
    echo "MODEL CHECK FAIL: $failures variants"
    exit 1
fi
echo "MODEL CHECK PASS"
