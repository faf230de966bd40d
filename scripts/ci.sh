#!/usr/bin/env bash
# every step runs; the summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log"
  fi
}

# the lane's flow through global placement runs beside the function checks
make scan-ppp_lane FLOW_CORES=6 >build/ci/place_ppp_lane.log 2>&1 &
flow=$!

step model make model
step function_ppp_lane signoff run -j 8 signoff/ppp_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ppp_lane.ci
step function_jinjar_ppp signoff run -j 8 signoff/jinjar_ppp.toml --only lock,design,bench,coverage,mutants --out build/signoff/jinjar_ppp.ci

start=$SECONDS
if wait "$flow"; then
  passed=$((passed + 1))
  echo "PASS place_ppp_lane (waited $((SECONDS - start)) s)"
else
  failed=$((failed + 1))
  echo "FAIL place_ppp_lane, last lines of build/ci/place_ppp_lane.log:"
  tail -n 30 build/ci/place_ppp_lane.log
fi

step early_ppp_lane make early-ppp_lane
step early_jinjar_ppp make early-jinjar_ppp FLOW_CORES=8
step floorplan_ppp_lane python3 scripts/check_floorplan.py ppp_lane
step floorplan_check_fails python3 tests/floorplan/test_check_floorplan.py
step own_checks_fail make test-own-checks
step spef_without python3 tests/flow/test_spef_without.py
step macro_pin_antennas python3 tests/flow/test_macro_pin_antennas.py

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
