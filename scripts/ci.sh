#!/usr/bin/env bash
# Continuous-integration checks; prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 40 "build/ci/$name.log"
  fi
}

# MODEL AND GENERATED CASES
step model python3 -m unittest discover -s model
step cases bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# FUNCTION AT EVERY LEVEL
step signoff_top signoff run signoff/lti_top.toml --only ${CI_TOP_CHECKS:-lock,design,bench} -j 8 --out build/signoff/lti_top.ci
step signoff_lane signoff run signoff/lti_lane.toml --only lock,design,bench -j 8 --out build/signoff/lti_lane.ci
step signoff_index signoff run signoff/lti_index.toml --only lock,design,bench -j 8 --out build/signoff/lti_index.ci
step xcheck bash scripts/xcheck.sh

# FLOW AND EARLY SIGN-OFF
step flow_lane make ci-flow
step early_lane bash -c 'signoff run signoff/lti_lane.toml --early "$(make -s print-lane-placed)" --out build/signoff/lti_lane.early'
step early_index bash -c 'signoff run signoff/lti_index.toml --early "$(make -s print-index-synth)" --out build/signoff/lti_index.early'
step early_top bash -c 'signoff run signoff/lti_top.toml --early "$(make -s print-top-synth)" --out build/signoff/lti_top.early'
step floorplan make check-floorplan

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
