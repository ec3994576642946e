#!/usr/bin/env bash
# ----------------------------------------------------------------------
# cell_report_late.sh: cell_report must fail behind a weak clock trunk
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."
work=build/checks/cases/cell_report_late
mkdir -p "$work"
: "${CASE_DB_IN:?CASE_DB_IN names the clock tree or routed database}"
: "${CASE_DB_PLACED:?CASE_DB_PLACED names the placed database}"

fail() {
    echo "case cell_report_late: $*"
    echo "FAIL"
    exit 1
}

CASE_DB_OUT=$work/bad.odb openroad -exit -no_init -threads 4 tests/cases/clock_trunk_weak.tcl > "$work/make.log" 2>&1 \
    || { tail -5 "$work/make.log"; fail "no bad database"; }
grep '^clock_trunk_weak:' "$work/make.log"

# ---- the database as built, with a limit just above its latest pin ---

# The limit follows the input, so that only the weak trunk can break it
CHECK_DB_BEFORE=$CASE_DB_PLACED CHECK_DB_AFTER=$CASE_DB_IN CHECK_MODE=func CHECK_INSERTION_PS=100000 \
    openroad -exit -no_init -threads 4 checks/cell_report.tcl > "$work/good.log" 2>&1
[ "$(tail -1 "$work/good.log")" = "PASS" ] || { tail -5 "$work/good.log"; fail "the database as built did not pass"; }
latest=$(awk '$1 == "core_clk" && $2 == "func" && $3 == "registers" { print $7 }' "$work/good.log")
[ -n "$latest" ] || fail "no register insertion line in $work/good.log"
limit=$(awk -v latest="$latest" 'BEGIN { printf "%.1f", latest + 1.0 }')
echo "case cell_report_late: latest register clock pin as built $latest ps, limit $limit ps"

# ---- the weak trunk against the same limit ---------------------------

CHECK_DB_BEFORE=$CASE_DB_PLACED CHECK_DB_AFTER=$work/bad.odb CHECK_MODE=func CHECK_INSERTION_PS=$limit \
    exec tests/cases/expect_fail.sh cell_report_late "register clock insertion at SS reaches [0-9.]+ ps, limit below $limit ps" \
    "$work/check.log" openroad -exit -no_init -threads 4 checks/cell_report.tcl
