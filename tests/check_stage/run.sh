#!/usr/bin/env bash
# Show that the stage check fails on a negative slack that is not pending
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# write one stage with a setup miss in func and clean other modes
mkdir -p "$work/flow/reports"
echo "stage 5_place mode func wns_ps -50.0 tns_ps -900.0 hold_ps 3.0" > "$work/flow/reports/5_place_func.summary.txt"
for mode in shift mbist; do
  echo "stage 5_place mode $mode wns_ps 12.0 tns_ps 0.0 hold_ps 3.0" > "$work/flow/reports/5_place_$mode.summary.txt"
done
: > "$work/pending"

# the miss must fail while unlisted
if python3 scripts/check_stage.py --flow "$work/flow" --stage 5_place --pending "$work/pending"; then
  echo "check_stage test: FAIL, an unlisted setup miss passed"
  exit 1
fi

# and pass once listed
echo "flow_setup_5_place_func  50 ps short" > "$work/pending"
if ! python3 scripts/check_stage.py --flow "$work/flow" --stage 5_place --pending "$work/pending"; then
  echo "check_stage test: FAIL, a listed setup miss failed"
  exit 1
fi

# a listed row that is met must fail
echo "flow_setup_5_place_shift  stale" >> "$work/pending"
if python3 scripts/check_stage.py --flow "$work/flow" --stage 5_place --pending "$work/pending"; then
  echo "check_stage test: FAIL, a stale pending row passed"
  exit 1
fi
echo "check_stage test: PASS"
