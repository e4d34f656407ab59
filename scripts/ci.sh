#!/usr/bin/env bash
# Continuous-integration checks; prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

report() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s)"
    tail -n 40 "build/ci/$name.log"
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"build/ci/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# Long steps start first and run beside the function checks.
background() {
  local name=$1
  shift
  ( local start=$SECONDS; "$@" >"build/ci/$name.log" 2>&1; echo "$? $((SECONDS - start))" >"build/ci/$name.status" ) &
}

collect() {
  local name=$1
  wait_for "$name"
  read -r status seconds <"build/ci/$name.status"
  report "$name" "$status" "$seconds"
}

wait_for() {
  while [ ! -f "build/ci/$1.status" ]; do
    sleep 5
  done
}

rm -f build/ci/*.status

# FLOW AND FOUR-STATE SIMULATION
background flow_lane make ci-flow FLOW_THREADS=8
background synth_index make -s print-index-synth
background synth_top make -s print-top-synth
background xcheck bash scripts/xcheck.sh
background flat_check make flat-check

# MODEL AND GENERATED CASES
step model python3 -m unittest discover -s model
step handoff_check make handoff-check
step signoff_stamp_check make signoff-stamp-check
step cases bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'
step fuzz make fuzz
step index_release_drop make index-release-drop
step index_held_drop make index-held-drop
step index_random make index-random
step mutant_proofs make mutant-proofs

# FUNCTION AT EVERY LEVEL
step signoff_top signoff run signoff/lti_top.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/lti_top.ci
step signoff_lane signoff run signoff/lti_lane.toml --only lock,design,bench,coverage -j 4 --out build/signoff/lti_lane.ci
step signoff_index signoff run signoff/lti_index.toml --only lock,design,bench,coverage -j 4 --out build/signoff/lti_index.ci

# EARLY SIGN-OFF AND FLOORPLAN
collect synth_index
step early_index signoff run signoff/lti_index.toml --early build/flow/lti_index/results/asap7/lti_index/base/1_2_yosys.v --out build/signoff/lti_index.early
collect synth_top
step early_top signoff run signoff/lti_top.toml --early build/flow/lti_top/results/asap7/lti_top/base/1_2_yosys.v --out build/signoff/lti_top.early
collect flow_lane
background scan_shift make scan-shift LEVEL=lane
step early_lane signoff run signoff/lti_lane.toml --early build/flow/lti_lane/results/asap7/lti_lane/base/3_place.odb --out build/signoff/lti_lane.early
step floorplan make check-floorplan
collect scan_shift
collect flat_check
collect xcheck

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
