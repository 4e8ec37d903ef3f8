# Sourced by the unit bench runs, which count passed and failed runs.
passed=0
failed=0

# unit_build NAME FOLDER OPTIONS...: FOLDER/obj/bench, logged in FOLDER/build.log
unit_build() {
    local name=$1 folder=$2
    shift 2
    mkdir -p "$folder"
    verilator --binary --timing -Wno-fatal --assert -DFUNCTIONAL -j "${THREADS:-4}" -Mdir "$folder/obj" -o bench "$@" \
        > "$folder/build.log" 2>&1 && return 0
    echo "$name: FAIL (the build failed, see $folder/build.log)"
    failed=$((failed + 1))
    return 1
}

# unit_run NAME PASS LOG BENCH PLUSARGS...: passes on exit 0 and a whole line that matches PASS
# It returns 0 on a failure too, so that a caller under set -e goes on to the next run.
unit_run() {
    local name=$1 pass=$2 log=$3 status=0
    shift 3
    timeout 600 "$@" > "$log" 2>&1 || status=$?
    if [ $status -eq 0 ] && grep -qx "$pass" "$log"; then
        grep -x "$pass" "$log" | sed "s/^/$name: /"
        passed=$((passed + 1))
    else
        grep -m 10 "ERROR\|FAIL\|%Error\|Assertion failed" "$log" || true
        echo "$name: FAIL (exit $status, see $log)"
        failed=$((failed + 1))
    fi
}
