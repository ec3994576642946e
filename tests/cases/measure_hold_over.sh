#!/usr/bin/env bash
# ----------------------------------------------------------------------
# measure_hold_over.sh: measure must fail over the hold cell limit
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."
work=build/checks/cases/measure_hold_over
: "${CASE_MEASURE_WORK:?CASE_MEASURE_WORK names the tables of a make measure run}"
: "${CASE_SIGNOFF:?CASE_SIGNOFF names the sign-off folder of the same run}"
: "${CASE_HOLD_LIMIT:?CASE_HOLD_LIMIT is the limit on hold cells between registers}"
rm -rf "$work"
mkdir -p "$work/tables" "$work/reports"
cp "$CASE_MEASURE_WORK"/*.tsv "$work/tables/" || { echo "case measure_hold_over: no tables"; echo "FAIL"; exit 1; }

# ---- extra register-input hold cells in every session ----------------

# One more cell than the limit allows, whatever the run had
extra=$((CASE_HOLD_LIMIT + 1))
sessions=0
for tsv in "$work"/tables/hold_*_*.tsv; do
    [ -f "$tsv" ] || continue
    for index in $(seq 1 "$extra"); do
        printf 'hold_case_%d\tBUFx2_ASAP7_75t_L\t0.1\t0\tregister\t1\t5.0\tcase_register_%d/D\t\t\n' "$index" "$index"
    done >> "$tsv"
    sessions=$((sessions + 1))
done
[ "$sessions" -gt 0 ] || { echo "case measure_hold_over: no hold tables in $CASE_MEASURE_WORK"; echo "FAIL"; exit 1; }
echo "case measure_hold_over: $extra register-input hold cells added to $sessions session tables"

exec tests/cases/expect_fail.sh measure_hold_over "hold cells between registers over the limit" "$work/measure.log" \
    python3 flow/measure.py --work "$work/tables" --out "$work/reports" --signoff "$CASE_SIGNOFF" \
    --limits signoff/bsf.limits.toml --run case --build case --hold-limit "$CASE_HOLD_LIMIT"
