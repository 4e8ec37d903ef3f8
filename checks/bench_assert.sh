#!/usr/bin/env bash
# usage: bench_assert.sh OUT_DIR [EDIT.sed]
set -uo pipefail

[ $# -ge 1 ] && [ $# -le 2 ] || { echo "usage: $0 OUT_DIR [EDIT.sed]"; exit 2; }
out=$1
edit=${2:-}
source checks/rtl_sources.sh

fail() {
    echo "bench with assertions: FAIL ($*)"
    exit 1
}

rm -rf "$out"
mkdir -p "$out"

# SOURCES
rtl_sources "$out" "$edit"
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no bench run"

# BUILD
# The sign-off bench is built without assertions; this build keeps them, so that the wrappers' read-spacing
# checks behind the two-cycle macro paths and the tracker's 16-cycle bound run on every bench run.
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 -j "${THREADS:-4}" \
    -DFUNCTIONAL --top fap_tb -Mdir "$out/obj" tb/fap_tb.sv "${sources[@]}" tb/sg13g2_slgcp_1.sv "${macro_models[@]}" \
    > "$out/build.log" 2>&1 || fail "the build failed, see $out/build.log"

# RUNS
failed=0
for run in "${runs[@]}"; do
    read -r -a plusargs <<< "$run"
    timeout 300 "$out/obj/Vfap_tb" "${plusargs[@]}" +period_ns=6.25 > "$out/run.log" 2>&1
    status=$?
    last=$(grep -v "^- " "$out/run.log" | tail -n 1)
    if [ "$status" -ne 0 ] || grep -q "Assertion failed\|%Error" "$out/run.log" || [ "$last" != "BENCH PASS" ]; then
        echo "$run: $(grep -m1 "Assertion failed\|%Error\|BENCH FAIL" "$out/run.log" || echo "exit $status, last line: $last")"
        failed=1
    else
        echo "$run: pass"
    fi
done
[ "$failed" -eq 0 ] || fail "a run failed or an assertion fired"
echo "bench with assertions: PASS (${#runs[@]} runs)"
