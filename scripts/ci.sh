#!/usr/bin/env bash
# every step runs; the summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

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
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log"
  fi
}


step model make model
step bench_ppp_lane signoff run -j 8 signoff/ppp_lane.toml --only lock,design,bench --out build/signoff/ppp_lane.ci
step bench_jinjar_ppp signoff run -j 8 signoff/jinjar_ppp.toml --only lock,design,bench --out build/signoff/jinjar_ppp.ci
step place_ppp_lane make place-ppp_lane
step early_ppp_lane signoff run -j 8 signoff/ppp_lane.toml --early build/flow/ppp_lane/3_place.odb --out build/signoff/ppp_lane.early
step early_jinjar_ppp signoff run -j 8 signoff/jinjar_ppp.toml --early build/flow/jinjar_ppp/1_synth.v --out build/signoff/jinjar_ppp.early
step floorplan_ppp_lane python3 scripts/check_floorplan.py ppp_lane --before-scan-stitching
step floorplan_check_fails python3 tests/floorplan/test_check_floorplan.py

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
