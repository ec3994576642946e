#!/usr/bin/env bash
# ----------------------------------------------------------------------
# expect_fail.sh: run a check that must fail for a stated reason
# ----------------------------------------------------------------------
# usage: expect_fail.sh CASE REASON LOG COMMAND...
set -uo pipefail

case_name=$1
reason=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -v -E '^(OpenROAD|Features|This program|Components|\[INFO|\[WARNING STA-1212)' "$log"

# A failure for another reason, such as a missing input, does not count
if [ $status -ne 0 ] && [ "$(tail -1 "$log")" = "FAIL" ] && grep -q -E -- "$reason" "$log"; then
    echo "case $case_name: failed as expected ($reason)"
    echo "PASS"
    exit 0
fi
echo "case $case_name: status $status, expected a FAIL line and '$reason'"
echo "FAIL"
exit 1
