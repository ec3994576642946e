#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_test_checks_live.sh: scan_test must fail with checks live in scan
# ----------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/checks/cases/scan_test_checks_live
rm -rf "$work"
mkdir -p "$work/rtl"

# ---- bad input -------------------------------------------------------

# A copy of the RTL whose checks stay on through a scan test, as they were
# before the scan test flag. The hold-off term is written out in the
# enable or comes in through BSF_CHECKS_LIVE; both are taken out.
files=""
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    cp "$file" "$work/rtl/"
    files="$files $work/rtl/$(basename "$file")"
done
files=${files# }

held_off='^ *if \(.*(`BSF_CHECKS_LIVE|scan_en \| scan_test)'
enables=$(cat $files | grep -c -E "$held_off")
sed -i -E -e '/^ *if \(/ s/ *`BSF_CHECKS_LIVE//' \
    -e 's/if \(!\(reset \| port_reset \| scan_en \| scan_test\)\)/if (!(reset | port_reset))/' $files
left=$(cat $files | grep -c -E "$held_off")
live=$(cat $files | grep -c -E '^ *if \((!\(reset \| port_reset\)|!reset && !port_reset)\)')

echo "case scan_test_checks_live: $((enables - left)) of $enables check enables made live in scan, $live enables now on reset alone"
if [ "$enables" -eq 0 ] || [ "$left" -ne 0 ] || [ "$live" -lt "$enables" ]; then
    echo "case scan_test_checks_live: the check enables were not all found and rewritten"
    echo "FAIL"
    exit 1
fi

# ---- expected failure ------------------------------------------------

SCAN_TEST_OUT=$work/out SCAN_TEST_RTL="$files" exec tests/cases/expect_fail.sh scan_test_checks_live \
    'assertion failures in the design' "$work/check.log" tests/sim/scan_test/run.sh
