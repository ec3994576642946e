#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh: four-state reset simulation in Icarus
# ----------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${RESET_X_OUT:-build/checks/reset_x}
mkdir -p "$out"

fail() {
    echo "reset_x: $*"
    echo "FAIL"
    exit 1
}

# ---- sources ---------------------------------------------------------

# The RTL comes from design.json. RESET_X_RTL replaces that list, so that a
# copy of the design can be run, and RESET_X_NETLIST runs a netlist instead,
# with run-time copies of the kit's cell models.
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null      || fail "vvp is not installed"
include_dirs=""
if [ -n "${RESET_X_NETLIST:-}" ]; then
    [ -f "$RESET_X_NETLIST" ] || fail "$RESET_X_NETLIST is missing"
    python3 tests/sim/kit_models.py "$out/asap7_cells.v" > "$out/models.log" \
        || { cat "$out/models.log"; fail "no kit cell models"; }
    design_files="$RESET_X_NETLIST $out/asap7_cells.v"
    models="sim/fakeram7_2048x39.v sim/fakeram_256x64.v"
    echo "reset_x: netlist $RESET_X_NETLIST with the kit's cell models"
else
    if [ -n "${RESET_X_RTL:-}" ]; then
        design_files=$RESET_X_RTL
        include_dirs=${RESET_X_INC:-}
    else
        [ -f design.json ] || fail "design.json is missing"
        design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
            || fail "design.json has no file list"
        include_dirs=$(python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
    fi
    models="sim/fakeram7_2048x39.v sim/fakeram_256x64.v sim/asap7_icg.v"
    echo "reset_x: RTL $design_files"
fi
[ -n "$design_files" ] || fail "the design file list is empty"

for file in $design_files $models tests/sim/reset_x/reset_x_tb.sv; do
    [ -f "$file" ] || fail "$file is missing"
done
include_args=""
for dir in $include_dirs; do
    include_args="$include_args -I$dir"
done

# ---- compile and run -------------------------------------------------

iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb $include_args \
    $design_files $models tests/sim/reset_x/reset_x_tb.sv > "$out/compile.log" 2>&1 \
    || { cat "$out/compile.log"; fail "iverilog could not compile the bench"; }

timeout 600 vvp -n "$out/reset_x.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E '^(reset_x:|s_axis|m_axis|entries|PASS$|FAIL$)' "$out/sim.log"
messages=$(grep -c '^ERROR' "$out/sim.log")
[ "$messages" -eq 0 ] || echo "reset_x: $messages assertion messages from the design, see $out/sim.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status"

last=$(grep -E '^(PASS|FAIL)$' "$out/sim.log" | tail -1)
[ "$last" = "PASS" ] || { [ "$last" = "FAIL" ] && exit 1; fail "no verdict line in $out/sim.log"; }
exit 0
