#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_x_unreset.sh: reset_x must fail on an unreset handshake register
# ----------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/checks/cases/reset_x_unreset
rm -rf "$work"
mkdir -p "$work/rtl"

# ---- bad input -------------------------------------------------------

# A copy of the RTL in which s_axis_tready keeps its value in reset, so
# that it starts unknown
files=""
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    cp "$file" "$work/rtl/"
    files="$files $work/rtl/$(basename "$file")"
done
ingress=$work/rtl/bsf_ingress.sv
sed -i 's/s_axis_tready <= 1'"'"'b0;/s_axis_tready <= s_axis_tready;/' "$ingress"
if ! grep -q 's_axis_tready <= s_axis_tready;' "$ingress"; then
    echo "case reset_x_unreset: the reset of s_axis_tready was not found in bsf_ingress.sv"
    echo "FAIL"
    exit 1
fi

# ---- expected failure ------------------------------------------------

RESET_X_OUT=$work/out RESET_X_RTL="$files" exec tests/cases/expect_fail.sh reset_x_unreset \
    'first unknown on s_axis_tready' "$work/check.log" tests/sim/reset_x/run.sh
