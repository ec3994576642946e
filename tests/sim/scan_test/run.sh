#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh: RTL scan test with the design's checks on, in Icarus
# ----------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${SCAN_TEST_OUT:-build/checks/scan_test}
seeds=${SCAN_TEST_SEEDS:-1 2 3}
builds="48 96"
run_limit=${SCAN_TEST_LIMIT:-300}
mkdir -p "$out"

fail() {
    echo "scan_test: $*"
    echo "FAIL"
    exit 1
}

# ---- sources ---------------------------------------------------------

# The RTL comes from design.json. SCAN_TEST_RTL replaces that list, so that
# a copy of the design can be run. SCAN_TEST_FLAGS=0 drops the bench's look
# at the RTL's scan test flags, for RTL that has none. SCAN_TEST_SEEDS and
# SCAN_TEST_LIMIT (seconds per run) set the seeds and the time-out.
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null      || fail "vvp is not installed"
command -v timeout >/dev/null  || fail "timeout is not installed"
if [ -n "${SCAN_TEST_RTL:-}" ]; then
    design_files=$SCAN_TEST_RTL
    include_dirs=${SCAN_TEST_INC:-}
else
    [ -f design.json ] || fail "design.json is missing"
    design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        || fail "design.json has no file list"
    include_dirs=$(python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
fi
[ -n "$design_files" ] || fail "the design file list is empty"
[ -n "$seeds" ]        || fail "no seeds"
echo "scan_test: RTL $design_files"

models="sim/fakeram7_2048x39.v sim/fakeram_256x64.v sim/asap7_icg.v"
bench=tests/sim/scan_test/scan_test_tb.sv
for file in $design_files $models $bench; do
    [ -f "$file" ] || fail "$file is missing"
done
options=""
for dir in $include_dirs; do
    options="$options -I$dir"
done
if [ "${SCAN_TEST_FLAGS:-1}" = "0" ]; then
    options="$options -DSCAN_TEST_NO_FLAGS"
    echo "scan_test: the RTL's scan test flags are not looked at"
fi

# ---- compile ---------------------------------------------------------

for cursors in $builds; do
    iverilog -g2012 -o "$out/scan_test_$cursors.vvp" -s scan_test_tb -P scan_test_tb.CURSORS=$cursors $options \
        $design_files $models $bench > "$out/compile_$cursors.log" 2>&1 \
        || { grep -v -E 'sorry: constant selects|cannot be synthesized' "$out/compile_$cursors.log"; \
             fail "iverilog could not compile the bench with CURSORS = $cursors"; }
done

# ---- run -------------------------------------------------------------

# Icarus reports a failed assertion on an ERROR line and carries on, so
# every such line fails the run. The two builds run side by side, and each
# stops at its first failing seed.
judge() {
    local cursors=$1 seed=$2 status=$3 log=$4
    local errors first last

    grep '^scan_test:' "$log"
    errors=$(grep -c '^ERROR' "$log")
    if [ "$errors" -gt 0 ]; then
        first=$(grep -m 1 -A 1 '^ERROR' "$log" | tr -s ' \n' ' ' \
            | awk '{ n = split($2, path, "/"); sub(/:$/, "", path[n]); printf "%s at %.1f ns in %s", path[n], $4 / 1000, $6 }')
        echo "scan_test: cursors $cursors seed $seed: $errors assertion failures in the design, first $first"
        grep '^ERROR' "$log" | sed -E 's/^ERROR: ([^ ]*\/)?([^ /]*):.*/\2/' | sort | uniq -c \
            | awk '{ printf "scan_test:     %-24s %6d\n", $2, $1 }'
        return 1
    fi
    if [ "$status" -eq 124 ]; then
        echo "scan_test: cursors $cursors seed $seed: time-out after $run_limit s"
        return 1
    fi
    if [ "$status" -ne 0 ]; then
        echo "scan_test: cursors $cursors seed $seed: vvp stopped with status $status"
        return 1
    fi
    last=$(grep -E '^(PASS|FAIL)$' "$log" | tail -1)
    if [ "$last" != "PASS" ]; then
        [ -n "$last" ] || echo "scan_test: cursors $cursors seed $seed: no verdict line in $log"
        return 1
    fi
    return 0
}

run_build() {
    local cursors=$1 seed status log

    for seed in $seeds; do
        log=$out/sim_${cursors}_$seed.log
        timeout $run_limit vvp -n "$out/scan_test_$cursors.vvp" +seed=$seed > "$log" 2>&1
        status=$?
        judge "$cursors" "$seed" "$status" "$log" || { echo "failed" > "$out/verdict_$cursors"; return; }
    done
    echo "passed" > "$out/verdict_$cursors"
}

start=$SECONDS
for cursors in $builds; do
    rm -f "$out/verdict_$cursors"
    run_build "$cursors" > "$out/summary_$cursors.log" 2>&1 &
done
wait

verdict=PASS
for cursors in $builds; do
    cat "$out/summary_$cursors.log"
    [ "$(cat "$out/verdict_$cursors" 2>/dev/null)" = "passed" ] || verdict=FAIL
done
echo "scan_test: builds $builds, seeds $seeds, $((SECONDS - start)) s"
echo "$verdict"
[ "$verdict" = "PASS" ]
