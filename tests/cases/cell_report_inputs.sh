#!/usr/bin/env bash
# ----------------------------------------------------------------------
# cell_report_inputs.sh: cell_report must fail on missing or wrong inputs
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."
work=build/checks/cases/cell_report_inputs
mkdir -p "$work"
: "${CASE_DB_IN:?CASE_DB_IN names the placed database}"
: "${CASE_DB_UNSCANNED:?CASE_DB_UNSCANNED names a database before scan replacement}"
rm -f "$work/missing.odb"

# ---- no database after the tree --------------------------------------

CHECK_DB_BEFORE=$CASE_DB_IN CHECK_DB_AFTER=$work/missing.odb \
    tests/cases/expect_fail.sh cell_report_missing "$work/missing.odb is missing" \
    "$work/missing.log" openroad -exit -no_init -threads 4 checks/cell_report.tcl || exit 1

# ---- a database without scan flip-flops as the scan-stitched one -----

CHECK_DB_BEFORE=$CASE_DB_UNSCANNED CHECK_DB_AFTER=$CASE_DB_IN \
    exec tests/cases/expect_fail.sh cell_report_unscanned "has no scan flip-flops" \
    "$work/unscanned.log" openroad -exit -no_init -threads 4 checks/cell_report.tcl
