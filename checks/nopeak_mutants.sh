#!/usr/bin/env bash
# usage: nopeak_mutants.sh OUT_DIR MUTANT.sed...
# Each edit file makes one mutant of revision C's logic in a copy of rtl/, and names in a line '# bench: NAME' the
# unit bench that must kill it (regfile or tracker, make unit-bench). The bench runs with revision C's macro. The
# mutant is killed when the bench prints its failure line, and survives when the simulator exits with 0 and the
# bench prints its pass line. An edit that changes nothing, a build failure, or a run that ends with neither line
# decides nothing, and fails the check like a survivor.
set -uo pipefail

[ $# -ge 2 ] || { echo "usage: $0 OUT_DIR MUTANT.sed..."; exit 2; }
out=$1
shift

rm -rf "$out"
mkdir -p "$out"

killed=0
failed=0
for edit in "$@"; do
    name=$(basename "$edit" .sed)
    bench=$(sed -n 's/^# bench: \([a-z]*\)$/\1/p' "$edit")
    case "$bench" in
        regfile) pass='PASS'; kill='^FAIL: ' ;;
        tracker) pass='TEST PASS'; kill='^TEST FAIL' ;;
        *) echo "$name: UNDECIDED (no '# bench: regfile' or '# bench: tracker' line)"; failed=1; continue ;;
    esac
    copy=$out/$name/rtl
    mkdir -p "$copy"
    cp rtl/*.sv "$copy/"
    changed=0
    for source in rtl/*.sv; do
        sed -f "$edit" "$source" > "$copy/$(basename "$source")" || { echo "$name: cannot apply $edit"; exit 1; }
        cmp -s "$source" "$copy/$(basename "$source")" || changed=1
    done
    if [ "$changed" -eq 0 ]; then
        echo "$name: UNDECIDED (the edit changes nothing in the RTL)"
        failed=1
        continue
    fi
    log=$out/$name/run.log
    make --no-print-directory unit-bench UNIT_BENCH="$bench" UNIT_RTL="$copy" UNIT_LOG="$log" \
        > "$out/$name/make.log" 2>&1
    exit_line=$(tail -n 1 "$log" 2>/dev/null)
    if grep -q "$kill" "$log" 2>/dev/null; then
        echo "$name: killed by the $bench bench ($(grep -m 1 "ERROR\|$kill" "$log"))"
        killed=$((killed + 1))
    elif [ "$exit_line" = "simulator exit 0" ] && grep -qx "$pass" "$log"; then
        echo "$name: SURVIVED the $bench bench"
        failed=1
    else
        echo "$name: UNDECIDED (no pass or failure line, $exit_line, see $log)"
        failed=1
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "mutants of revision C's logic: FAIL ($killed of $# killed)"
    exit 1
fi
echo "mutants of revision C's logic: PASS ($killed of $# killed)"
