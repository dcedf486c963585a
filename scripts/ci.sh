#!/usr/bin/env bash
# Continuous integration steps of the block, each run even when an earlier one fails
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
}

config=signoff/taranaki_ztm.toml
stage=${CI_LAST_STAGE:-7_route}

# sign-off's lock, design, bench, coverage and mutant checks
step function signoff run $config --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function

# unit tests of the units
step unit-infra make --no-print-directory unit-infra
step unit-front make --no-print-directory unit-front
step smoke-front make --no-print-directory smoke-front
step unit-back make --no-print-directory unit-back

# the flow at full size through detailed routing
step flow make --no-print-directory flow-ci CI_LAST_STAGE=$stage
step stage-check python3 scripts/check_stage.py --flow build/flow --stage $stage --pending signoff/pending
step stage-check-fails tests/check_stage/run.sh
step floorplan make --no-print-directory check-floorplan
step floorplan-check-fails make --no-print-directory test-floorplan-check

# constraints and taps on the placed layout
step early signoff run $config --early build/flow/5_place.def --out build/signoff/ci_early

# the last netlist of the flow against the RTL
step equivalence make --no-print-directory equivalence EQUIVALENCE_STAGE=$stage

if [ $failed -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
test $failed -eq 0
