#!/usr/bin/env bash
set -uo pipefail

[ $# -ge 1 ] && [ $# -le 2 ] || { echo "usage: $0 OUT_DIR [EDIT.sed]"; exit 2; }
out=$1
edit=${2:-}
memories=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "reset check: FAIL ($*)"
    exit 1
}

[ -n "${FOUR_STATE_SIM:-}" ] || fail "FOUR_STATE_SIM names no simulator command"
rm -rf "$out"
mkdir -p "$out"

# SOURCES
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no RTL"

# An edit file makes a faulty copy of the RTL, and must change it.
if [ -n "$edit" ]; then
    mkdir -p "$out/rtl"
    edited=()
    changed=0
    for source in "${sources[@]}"; do
        copy=$out/rtl/$(basename "$source")
        sed -f "$edit" "$source" > "$copy" || fail "cannot apply $edit"
        cmp -s "$source" "$copy" || { echo "edited: $source"; changed=1; }
        edited+=("$copy")
    done
    [ "$changed" -eq 1 ] || fail "$edit changes nothing in the RTL"
    sources=("${edited[@]}")
fi

# SIMULATION
$FOUR_STATE_SIM --top fap_reset_tb "${sources[@]}" tb/fap_reset_tb.sv tb/sg13g2_slgcp_1.sv \
    "$memories/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$memories/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$out/sim.log" 2>&1
status=$?
grep -v "timing check" "$out/sim.log" | grep -v "^reset check: " | head -n 40

verdict=$(grep "^reset check: " "$out/sim.log")
[ -n "$verdict" ] || fail "the simulation gave no verdict (exit $status), see $out/sim.log"
[ "$status" -eq 0 ] || fail "the simulation exited with $status after: $verdict"
echo "$verdict"
[[ $verdict == "reset check: PASS"* ]]
