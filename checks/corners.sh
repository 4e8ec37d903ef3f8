#!/usr/bin/env bash
set -uo pipefail

[ $# -eq 4 ] || { echo "usage: $0 NAME SCRIPT.tcl DATABASE OUT_DIR"; exit 2; }
name=$1
script=$2
database=$3
out=$4
limit=${CHECK_TIMEOUT:-1800}

fail() {
    echo "$name: FAIL ($*)"
    exit 1
}

[ -n "${ROUTER:-}" ] || fail "ROUTER names no layout tool command"
[ -e "$database" ] || fail "no database $database"
mkdir -p "$out"

# One session a corner, so that each reads one set of libraries.
failed=()
for corner in slow fast; do
    rm -f "$out/$corner.txt"
    CHECK_DB=$database CHECK_CORNER=$corner CHECK_REPORT=$out/$corner.txt timeout "$limit" $ROUTER "$script" \
        > "$out/$corner.log" 2>&1
    status=$?
    if [ ! -s "$out/$corner.txt" ]; then
        tail -n 5 "$out/$corner.log"
        failed+=("$corner: no report, exit $status")
    elif [ "$status" -ne 0 ]; then
        grep -hE "^(FAIL|Error)" "$out/$corner.txt" "$out/$corner.log" | sort -u | head -n 20
        failed+=("$corner: exit $status")
    fi
    echo "$corner: $(tail -n 1 "$out/$corner.txt" 2> /dev/null)"
done

[ ${#failed[@]} -eq 0 ] || fail "$(printf '%s; ' "${failed[@]}" | sed 's/; $//')"
echo "$name: PASS (slow, fast)"
