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
echo "check_stage test: unlisted setup miss"
if python3 scripts/check_stage.py --flow "$work/flow" --stage 5_place --pending "$work/pending"; then
  echo "check_stage test: FAIL, an unlisted setup miss passed"
  exit 1
fi

# and pass once listed with its figure
echo "check_stage test: listed setup miss at its figure"
echo "flow_setup_5_place_func  -50.0 ps short" > "$work/pending"
if ! python3 scripts/check_stage.py --flow "$work/flow" --stage 5_place --pending "$work/pending"; then
  echo "check_stage test: FAIL, a listed setup miss failed"
  exit 1
fi

# pass within 2 ps of the listed figure
echo "check_stage test: setup 1.5 ps worse than listed"
echo "flow_setup_5_place_func  -48.5 ps short" > "$work/pending"
if ! python3 scripts/check_stage.py --flow "$work/flow" --stage 5_place --pending "$work/pending"; then
  echo "check_stage test: FAIL, a slack within the tolerance failed"
  exit 1
fi

# fail beyond 2 ps of the listed figure
echo "check_stage test: setup 3.0 ps worse than listed"
echo "flow_setup_5_place_func  -47.0 ps short" > "$work/pending"
if python3 scripts/check_stage.py --flow "$work/flow" --stage 5_place --pending "$work/pending"; then
  echo "check_stage test: FAIL, a slack beyond the tolerance passed"
  exit 1
fi

# a listed row without a signed figure must fail
echo "check_stage test: listed row without a figure"
echo "flow_setup_5_place_func  50 ps short" > "$work/pending"
if python3 scripts/check_stage.py --flow "$work/flow" --stage 5_place --pending "$work/pending"; then
  echo "check_stage test: FAIL, a row without a figure passed"
  exit 1
fi
echo "flow_setup_5_place_func  -50.0 ps short" > "$work/pending"

# a listed row that is met must fail
echo "check_stage test: listed row whose slack is met"
echo "flow_setup_5_place_shift  stale" >> "$work/pending"
if python3 scripts/check_stage.py --flow "$work/flow" --stage 5_place --pending "$work/pending"; then
  echo "check_stage test: FAIL, a stale pending row passed"
  exit 1
fi

# a routed stage with an unrouted net must fail, even with its slack listed
echo "check_stage test: clean routed stage"
for mode in func shift mbist; do
  echo "stage 7_route mode $mode wns_ps 5.0 tns_ps 0.0 hold_ps 1.0 unrouted_nets 0 supply_open_pins 0 placement_faults 0" \
    > "$work/flow/reports/7_route_$mode.summary.txt"
done
: > "$work/flow/reports/7_route_drc.rpt"
: > "$work/pending"
if ! python3 scripts/check_stage.py --flow "$work/flow" --stage 7_route --pending "$work/pending"; then
  echo "check_stage test: FAIL, a clean routed stage failed"
  exit 1
fi
echo "check_stage test: routed stage with an unrouted net"
sed -i 's/unrouted_nets 0/unrouted_nets 3/' "$work/flow/reports/7_route_mbist.summary.txt"
if python3 scripts/check_stage.py --flow "$work/flow" --stage 7_route --pending "$work/pending"; then
  echo "check_stage test: FAIL, an unrouted net passed"
  exit 1
fi

# unlisted router violations must fail
echo "check_stage test: unlisted router violation"
sed -i 's/unrouted_nets 3/unrouted_nets 0/' "$work/flow/reports/7_route_mbist.summary.txt"
printf 'violation type: Short\n  srcs: net:a net:b\n' > "$work/flow/reports/7_route_drc.rpt"
if python3 scripts/check_stage.py --flow "$work/flow" --stage 7_route --pending "$work/pending"; then
  echo "check_stage test: FAIL, an unlisted router violation passed"
  exit 1
fi
echo "check_stage test: PASS"
