#!/usr/bin/env bash
set -uo pipefail

[ $# -eq 2 ] || { echo "usage: $0 DATABASE OUT_DIR"; exit 2; }
database=$1
out=$2

output=$(checks/corners.sh "reset paths" checks/reset_paths.tcl "$database" "$out")
status=$?

# The class lines of both corners, for the run record
for corner in slow fast; do
    grep -h "^reset paths $corner " "$out/$corner.txt" 2> /dev/null
done
echo "$output"
exit $status
