#!/usr/bin/env bash
set -uo pipefail

[ $# -eq 3 ] || { echo "usage: $0 VIEWS_DIR DATABASE OUT_DIR"; exit 2; }
views=$1
database=$2
out=$3
python=${PYTHON_EXE:-python3}
limit=${CHECK_TIMEOUT:-1800}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
failed=()

[ -n "${ROUTER:-}" ] || { echo "views read-back: FAIL (ROUTER names no layout tool command)"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# FILES
files="fap_top.v fap_top.lef fap_top.gds fap_views.sdc"
for corner in $corners; do files="$files fap_top_$corner.lib fap_top_$corner.spef"; done
for file in $files; do
    [ -s "$views/$file" ] || { echo "missing: $views/$file"; failed+=("missing $file"); }
done
[ -s "$database" ] || { echo "missing: $database"; failed+=("missing database"); }

# PORTS OF NETLIST, ABSTRACT AND TIMING VIEWS
python3 checks/views_readback.py ports "$views" "$out" || failed+=("ports")

# LAYOUT AGAINST THE ABSTRACT
if [ -s "$out/lef_size.txt" ] && [ -s "$views/fap_top.gds" ]; then
    timeout "$limit" "$python" checks/views_readback.py gds "$views" "$out" || failed+=("gds")
else
    failed+=("gds not compared")
fi

# ONE SESSION A CORNER AND SIDE
for corner in $corners; do
    for side in database netlist abstract; do
        report=$out/${corner}_$side.txt
        READBACK_VIEWS=$views READBACK_CORNER=$corner READBACK_SIDE=$side READBACK_REPORT=$report \
            READBACK_DATABASE=$database READBACK_WRAPPER=$out/wrapper.v timeout "$limit" $ROUTER checks/views_readback.tcl > "$out/${corner}_$side.log" 2>&1
        status=$?
        grep -hE "^(FAIL|netlist|parasitics|abstract)" "$report" 2> /dev/null
        if [ ! -s "$report" ]; then
            grep -hE "Error|ERROR" "$out/${corner}_$side.log" | head -n 5
            failed+=("$corner $side: no report, exit $status")
        elif [ "$status" -ne 0 ]; then
            failed+=("$corner $side: exit $status")
        fi
    done
done

# LIBERTY AND NETLIST AGAINST THE DATABASE
python3 checks/views_readback.py timing "$views" "$out" || failed+=("timing")

[ ${#failed[@]} -eq 0 ] || { echo "views read-back: FAIL ($(printf '%s; ' "${failed[@]}" | sed 's/; $//'))"; exit 1; }
echo "views read-back: PASS ($views)"
