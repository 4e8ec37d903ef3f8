#!/usr/bin/env bash
set -uo pipefail

[ $# -ge 1 ] && [ $# -le 2 ] || { echo "usage: $0 OUT_DIR [EDIT.sed]"; exit 2; }
out=$1
edit=${2:-}
source checks/rtl_sources.sh

fail() {
    echo "reset check: FAIL ($*)"
    exit 1
}

[ -n "${FOUR_STATE_SIM:-}" ] || fail "FOUR_STATE_SIM names no simulator command"
rm -rf "$out"
mkdir -p "$out"

# SOURCES
rtl_sources "$out" "$edit"

# SIMULATION
$FOUR_STATE_SIM --top fap_reset_tb "${sources[@]}" tb/fap_reset_tb.sv tb/sg13g2_slgcp_1.sv "${macro_models[@]}" \
    > "$out/sim.log" 2>&1
status=$?
grep -v "timing check" "$out/sim.log" | grep -v "^reset check: " | head -n 40

verdict=$(grep "^reset check: " "$out/sim.log")
[ -n "$verdict" ] || fail "the simulation gave no verdict (exit $status), see $out/sim.log"
[ "$status" -eq 0 ] || fail "the simulation exited with $status after: $verdict"
echo "$verdict"
[[ $verdict == "reset check: PASS"* ]]
