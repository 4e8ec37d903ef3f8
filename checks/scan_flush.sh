#!/usr/bin/env bash
set -uo pipefail

[ $# -eq 2 ] || { echo "usage: $0 NETLIST OUT_DIR"; exit 2; }
netlist=$1
out=$2
platform=${FLOW_HOME:?}/platforms/ihp-sg13g2
memories=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${THREADS:-4}

fail() {
    echo "scan flush: FAIL ($*)"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out"

# CHAINS
python3 checks/scan_chains.py "$netlist" --lengths "$out/lengths.hex" | tee "$out/chains.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains do not trace from scan_in to scan_out"

# CELL MODELS
# Cell functions come from the Liberty, which has no model of the gating cell, so tb/ brings its own.
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || fail "cell models: see $out/cells.log"

# BUILD
macros=()
for memory in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
              RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    macros+=("$memories/$memory.v")
done
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps -O1 -j "$threads" \
    --x-initial unique --x-assign unique --top fap_scan_tb -Mdir "$out/obj" \
    tb/fap_scan_tb.sv tb/sg13g2_slgcp_1.sv "$out/cells.v" "$netlist" "${macros[@]}" \
    > "$out/build.log" 2>&1 || fail "the netlist does not build: see $out/build.log"

# SHIFT
# A random start state stands in for the unknown one.
"$out/obj/Vfap_scan_tb" +lengths="$out/lengths.hex" +verilator+rand+reset+2 +verilator+seed+11 +verilator+quiet | tee "$out/shift.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the simulation ended with an error"
verdict=$(grep "^scan flush: " "$out/shift.log")
[ -n "$verdict" ] || fail "the simulation gave no verdict"
echo "$verdict"
[[ $verdict == "scan flush: PASS"* ]]
