#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-8}"
SIGNOFF_ONLY="${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: pass ($((SECONDS - start)) s, $SECONDS s into CI)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAIL ($((SECONDS - start)) s, $SECONDS s into CI)"
  fi
}

# Start the flow beside the simulations
mkdir -p build
flow_log=build/ci_flow.log
echo "== flow through global placement, in the background (log in $flow_log)"
make flow-ci NUM_CORES="$NUM_CORES" >"$flow_log" 2>&1 &
flow_pid=$!

# Wait for a background job and show its log
job_result() {
  local status=0
  wait "$1" || status=$?
  cat "$2"
  return "$status"
}

step "reference model" python3 tests/model/run_model_tests.py
step "generated cases" python3 model/gen_cases.py --check
for unit in tests/unit/*/run.sh; do
  step "unit $(basename "$(dirname "$unit")")" env BUILD_DIR="build/unit/$(basename "$(dirname "$unit")")" bash "$unit"
done
step "four-state reset simulation" bash tests/xprop/run.sh
step "signoff $SIGNOFF_ONLY" signoff run signoff/obs_analyzer.toml -j "$NUM_CORES" --only "$SIGNOFF_ONLY" --out build/signoff/ci
step "flow through global placement, flow and floorplan checks" job_result "$flow_pid" "$flow_log"

# Run the checks of the placed design side by side
placed=build/obs_analyzer/results/3_3_place_gp.odb
make floorplan-cases PLACED_ODB="$placed" >build/ci_cases.log 2>&1 &
cases_pid=$!
signoff run signoff/obs_analyzer.toml -j "$NUM_CORES" --early "$placed" >build/ci_early.log 2>&1 &
early_pid=$!
step "floorplan check cases" job_result "$cases_pid" build/ci_cases.log
step "signoff early" job_result "$early_pid" build/ci_early.log

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
