#!/usr/bin/env bash
set -uo pipefail

[ $# -ge 3 ] && [ "$2" = "--" ] || { echo "usage: $0 EXPECTED.txt -- COMMAND..."; exit 2; }
expected=$1
shift 2

output=$("$@" 2>&1)
status=$?
echo "$output" | tail -n 5
if [ "$status" -eq 0 ]; then
    echo "bad input: FAIL (the check passed it)"
    exit 1
fi
missing=0
while IFS= read -r line; do
    [ -z "$line" ] && continue
    grep -qF -- "$line" <<< "$output" || { echo "missing: $line"; missing=1; }
done < "$expected"
if [ "$missing" -ne 0 ]; then
    echo "bad input: FAIL (the check failed, but not for the expected reasons)"
    exit 1
fi
echo "bad input: PASS (the check failed with exit $status for the expected reasons)"
