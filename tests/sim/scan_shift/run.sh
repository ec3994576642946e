#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh: scan shift simulation of the scan-stitched netlist
# ----------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
netlist=${SCAN_NETLIST:-}
out=${SCAN_SHIFT_OUT:-build/checks/scan_shift}
chains=${SCAN_CHAINS:-8}
mkdir -p "$out"

fail() {
    echo "scan_shift: $*"
    echo "FAIL"
    exit 1
}

# ---- inputs ----------------------------------------------------------

command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null      || fail "vvp is not installed"
[ -n "$netlist" ]              || fail "SCAN_NETLIST is not set"
models="sim/fakeram7_2048x39.v sim/fakeram_256x64.v"
for file in "$netlist" $models tests/sim/scan_shift/scan_shift_tb.sv; do
    [ -f "$file" ] || fail "$file is missing"
done
echo "scan_shift: $netlist"

python3 tests/sim/scan_shift/chains.py "$netlist" "$chains" "$out/chains.vh" \
    || fail "the chains could not be traced in $netlist"
python3 tests/sim/kit_models.py "$out/asap7_cells.v" > "$out/models.log" \
    || { cat "$out/models.log"; fail "no kit cell models"; }

# ---- compile and run -------------------------------------------------

iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
    "$netlist" "$out/asap7_cells.v" $models tests/sim/scan_shift/scan_shift_tb.sv \
    > "$out/compile.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$out/compile.log"; fail "iverilog could not compile the bench"; }

timeout 1200 vvp -n "$out/scan_shift.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E '^(scan_shift:|chain |PASS$|FAIL$)' "$out/sim.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status"

last=$(grep -E '^(PASS|FAIL)$' "$out/sim.log" | tail -1)
[ "$last" = "PASS" ] || { [ "$last" = "FAIL" ] && exit 1; fail "no verdict line in $out/sim.log"; }
exit 0
