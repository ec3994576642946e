#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift_stuck.sh: scan_shift must fail with one flop out of shift
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."
work=build/checks/cases/scan_shift_stuck
mkdir -p "$work"
: "${CASE_NETLIST_IN:?CASE_NETLIST_IN names the scan-stitched netlist}"

# The middle flip-flop of one chain gets its SE tied low, so that it
# captures D and the chain breaks there
chain=3
python3 tests/sim/scan_shift/chains.py "$CASE_NETLIST_IN" 8 "$work/chains.vh" "$work/members.txt" \
    > "$work/chains.log" || { cat "$work/chains.log"; echo "case scan_shift_stuck: chains not traced"; echo "FAIL"; exit 1; }
flop=$(awk -v chain=$chain '$1 == chain { names[n++] = $3 } END { if (n) print names[int(n / 2)] }' "$work/members.txt")

python3 - "$CASE_NETLIST_IN" "$work/bad.v" "$flop" <<'PYTHON' || { echo "case scan_shift_stuck: no bad netlist"; echo "FAIL"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
name = sys.argv[3]
escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape(name) + r"\s"
match = re.search(r"\n\s*(SDF\w+)\s+" + escaped + r"\s*\((.*?)\);", text, re.S)
if not match or ".SE(" not in match.group(2):
    sys.exit(f"no scan flip-flop {name} with an SE pin")
pins = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", match.group(2))
text = text[:match.start(2)] + pins + text[match.end(2):]
open(sys.argv[2], "w").write(text)
print(f"scan_shift_stuck: SE of {name} ({match.group(1)}) tied low")
PYTHON

SCAN_NETLIST=$work/bad.v SCAN_SHIFT_OUT=$work/out exec tests/cases/expect_fail.sh scan_shift_stuck \
    "chain $chain first mismatch" "$work/check.log" tests/sim/scan_shift/run.sh
