#!/usr/bin/env bash
# ----------------------------------------------------------------------
# clock_layers_m2.sh: clock_layers must fail on a trunk wire on M2
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."
work=build/checks/cases/clock_layers_m2
mkdir -p "$work"
: "${CASE_DB_IN:?CASE_DB_IN names the routed database}"

CASE_DB_OUT=$work/bad.odb openroad -exit -no_init -threads 4 tests/cases/clock_wire_m2.tcl > "$work/make.log" 2>&1 \
    || { tail -5 "$work/make.log"; echo "case clock_layers_m2: no bad database"; echo "FAIL"; exit 1; }
grep '^clock_wire_m2:' "$work/make.log"

# The changed net's own row must be marked off
net=$(sed -n 's/^clock_wire_m2: 10 um of M2 added to \([^ ]*\) at .*/\1/p' "$work/make.log")
CHECK_DB=$work/bad.odb exec tests/cases/expect_fail.sh clock_layers_m2 \
    "^$(printf '%s' "$net" | sed 's/[][\.*^$]/\\&/g') .* off$" \
    "$work/check.log" openroad -exit -no_init -threads 4 checks/clock_layers.tcl
