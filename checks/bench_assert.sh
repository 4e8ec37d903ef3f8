#!/usr/bin/env bash
# usage: bench_assert.sh [--name NAME] [--define MACRO]... [--run PLUSARGS]... OUT_DIR [EDIT.sed]
set -uo pipefail

usage() {
    echo "usage: $0 [--name NAME] [--define MACRO]... [--run PLUSARGS]... OUT_DIR [EDIT.sed]"
    exit 2
}

name="bench with assertions"
defines=()
runs=()
while [ $# -gt 0 ]; do
    case $1 in
        --name) [ $# -ge 2 ] || usage; name=$2; shift 2 ;;
        --define) [ $# -ge 2 ] || usage; defines+=("-D$2"); shift 2 ;;
        --run) [ $# -ge 2 ] || usage; runs+=("$2"); shift 2 ;;
        --*) usage ;;
        *) break ;;
    esac
done
[ $# -ge 1 ] && [ $# -le 2 ] || usage
out=$1
edit=${2:-}
source checks/rtl_sources.sh

fail() {
    echo "$name: FAIL ($*)"
    exit 1
}

rm -rf "$out"
mkdir -p "$out"

# SOURCES
# BENCH_RTL points the unedited sources at another copy of the RTL.
rtl_sources "$out" "$edit"
sources=("${sources[@]/#rtl\//${BENCH_RTL:-rtl}/}")
if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no bench run"

# BUILD
# The sign-off bench is built without assertions; this build keeps them, so that the wrappers' read-spacing
# checks behind the two-cycle macro paths and the tracker's 16-cycle bound run on every bench run.
files=(tb/fap_tb.sv "${sources[@]}" tb/sg13g2_slgcp_1.sv "${macro_models[@]}")
build=(verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2
       -DFUNCTIONAL "${defines[@]}" --top fap_tb "${files[@]}")
# A build of the unedited RTL is kept under a key of its command and the content of its files, so that every
# target with the same defines runs the same binary. A build from an edit file stays in OUT_DIR.
if [ -z "$edit" ]; then
    key=$({ printf '%s\n' "${build[@]}"; cat "${files[@]}"; } | sha256sum | cut -c1-16)
    cache=${BENCH_CACHE:-build/bench_obj}
    obj=$cache/$key
    mkdir -p "$cache"
    exec 9> "$obj.lock"
    flock 9 || fail "cannot lock $obj.lock"
else
    obj=$out/obj
fi
if [ -x "$obj/Vfap_tb" ]; then
    echo "built before, from the same command and files: $obj" > "$out/build.log"
else
    rm -rf "$obj" "$obj.part"
    "${build[@]}" -j "${THREADS:-4}" -Mdir "$obj.part" > "$out/build.log" 2>&1 || fail "the build failed, see $out/build.log"
    mv "$obj.part" "$obj"
fi
[ -z "$edit" ] && exec 9>&-

# RUNS
failed=0
number=0
for run in "${runs[@]}"; do
    number=$((number + 1))
    log=$out/run_$number.log
    read -r -a plusargs <<< "$run"
    timeout 300 "$obj/Vfap_tb" "${plusargs[@]}" +period_ns=6.25 > "$log" 2>&1
    status=$?
    last=$(grep -v "^- " "$log" | tail -n 1)
    if [ "$status" -ne 0 ] || grep -q "Assertion failed\|%Error" "$log" || [ "$last" != "BENCH PASS" ]; then
        grep -m 10 "^ERROR\|Assertion failed\|%Error" "$log"
        echo "$run: FAIL (exit $status, last line: $last, see $log)"
        failed=1
    else
        echo "$run: pass"
    fi
done
[ "$failed" -eq 0 ] || fail "a run failed or an assertion fired"
[ ${#runs[@]} -eq 1 ] && count="1 run" || count="${#runs[@]} runs"
echo "$name: PASS ($count)"
