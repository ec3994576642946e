#!/usr/bin/env bash
# ----------------------------------------------------------------------
# clock_slew_weak.sh: clock_slew must fail behind a weak clock buffer
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."
work=build/checks/cases/clock_slew_weak
mkdir -p "$work"
: "${CASE_DB_IN:?CASE_DB_IN names the clock tree or routed database}"

CASE_DB_OUT=$work/bad.odb openroad -exit -no_init -threads 4 tests/cases/clock_buffer_weak.tcl > "$work/make.log" 2>&1 \
    || { tail -5 "$work/make.log"; echo "case clock_slew_weak: no bad database"; echo "FAIL"; exit 1; }
grep '^clock_buffer_weak:' "$work/make.log"

# The weak buffer's own output must be among the worst pins
buffer=$(sed -n 's/^clock_buffer_weak: \([^ ]*\) .*/\1/p' "$work/make.log")
CHECK_DB=$work/bad.odb CHECK_CORNER=SS CHECK_MODE=func exec tests/cases/expect_fail.sh clock_slew_weak \
    "buffer +$(printf '%s' "$buffer" | sed 's/[][\.*^$]/\\&/g')/Y" \
    "$work/check.log" openroad -exit -no_init -threads 4 checks/clock_slew.tcl
