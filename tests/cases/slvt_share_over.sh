#!/usr/bin/env bash
# ----------------------------------------------------------------------
# slvt_share_over.sh: slvt_share must fail at a 40% SLVT share
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."
work=build/checks/cases/slvt_share_over
mkdir -p "$work"
: "${CASE_DB_IN:?CASE_DB_IN names the placed database}"

CASE_DB_OUT=$work/bad.odb openroad -exit -no_init -threads 4 tests/cases/slvt_swap.tcl > "$work/make.log" 2>&1 \
    || { tail -5 "$work/make.log"; echo "case slvt_share_over: no bad database"; echo "FAIL"; exit 1; }
grep '^slvt_swap:' "$work/make.log"

CHECK_DB=$work/bad.odb exec tests/cases/expect_fail.sh slvt_share_over 'SLVT share [0-9.]+% is over 35%' \
    "$work/check.log" openroad -exit -no_init -threads 4 checks/slvt_share.tcl
