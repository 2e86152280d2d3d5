#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-4}
passed=0
failed=0
failures=()
mkdir -p build/ci

# Run signoff and require a verdict without FAIL or ERROR
signoff_check() {
  local log
  log=$(mktemp)
  signoff run "$@" -j "$jobs" > "$log" 2>&1
  local status=$?
  cat "$log"
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
  rm -f "$log"
  echo "verdict: $verdict"
  [ "$status" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# A check that must reject a bad input passes only on its own verdict for that fault
# (scripts/expect_reject.sh), so that a crash or a missing file never counts.

# Count the outcome of one finished check
record() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: pass $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($seconds s), last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
}

# Run one check in the foreground
check() {
  local name=$1
  shift
  echo "ci: start $name"
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# Start the function checks of both levels beside the flow
echo "ci: start tile-function and top-function"
start=$SECONDS
signoff_check signoff/lane_tile.toml --only "${CI_TILE_CHECKS:-lock,design,bench,mutants,coverage}" \
  --out build/ci/signoff_lane_tile > build/ci/tile-function.log 2>&1 &
tile_function=$!
signoff_check signoff/tiler.toml --only "${CI_TOP_CHECKS:-lock,design,bench,mutants,coverage}" \
  --out build/ci/signoff_tiler > build/ci/top-function.log 2>&1 &
top_function=$!

# Start the bench's bad inputs beside them, since each builds the bench on one thread
echo "ci: start bench-full-store-rejects and bench-short-reset-rejects"
scripts/expect_reject.sh '^BENCH ERROR: .*full store round 0: in_ready rose in cycle' \
  tests/bench_fault.sh intake_store_full +test=stalls > build/ci/bench-full-store-rejects.log 2>&1 &
full_store=$!
scripts/expect_reject.sh '^BENCH ERROR: .*core reset low for 25 cycles of its clock, below the minimum of 26' \
  tests/bench_fault.sh none +test=core_reset +verilator+rand+reset+2 +core_reset_cycles=25 \
  > build/ci/bench-short-reset-rejects.log 2>&1 &
short_reset=$!
echo "ci: start bench-probe"
tests/bench_probe.sh > build/ci/bench-probe.log 2>&1 &
probe=$!

# Bound the partial children of any job
check partial-bound tests/partial_bound.py
check partial-bound-rejects scripts/expect_reject.sh '^partial_bound: FAIL, 12 partial children exceed the limit of 11' \
  tests/partial_bound.py --limit 11

# Hold the dispatcher's front end to the rate condition of the interface specification
check dispatch-rate model/dispatch_rate.py
check dispatch-rate-rejects scripts/expect_reject.sh '^dispatch_rate: FAIL, [0-9]+ of [0-9]+ runs lost a cycle' \
  model/dispatch_rate.py --queue 1

# Take the lane tile through placement and hold it to the floorplan
check tile-place make tile-place
check tile-floorplan-targets make tile-check
check tile-floorplan-check-rejects scripts/expect_reject.sh '^FAIL  pin offsets: job_in\[5\]' make tile-check-bad
check tile-views make tile-views TILE_VIEW_SOURCE=3_place
check tile-scan make tile-scan TILE_VIEW_SOURCE=3_place
check tile-scan-rejects scripts/expect_reject.sh '^scan_check: chain 3: FAIL' make tile-scan-bad TILE_VIEW_SOURCE=3_place
check four-state make four-state
check four-state-rejects scripts/expect_reject.sh '^four_state: FAIL, [0-9]+ errors shown' make four-state-bad
check tile-early signoff_check signoff/lane_tile.toml --early build/flow/lane_tile/results/asap7/lane_tile/base/3_place.odb --out build/ci/early_lane_tile

# Hold the top's constraints to its limits on the synthesized netlist
check top-synth make tiler-synth TILE_VIEW_SOURCE=3_place
check top-early signoff_check signoff/tiler.toml --early build/flow/tiler/results/asap7/tiler/base/1_2_yosys.v --out build/ci/early_tiler

# Take the top through floorplan and pin placement and hold it to the floorplan
check top-pins make tiler-pins TILE_VIEW_SOURCE=3_place
check top-floorplan-targets make tiler-check
check top-floorplan-check-rejects scripts/expect_reject.sh '^FAIL  tile orientation: g_row\\\[0\\\]\.g_col\\\[3\\\]\.u_lane_tile MX$' \
  make tiler-check-bad

wait "$tile_function"
record tile-function $? $((SECONDS - start))
wait "$top_function"
record top-function $? $((SECONDS - start))
wait "$full_store"
record bench-full-store-rejects $? $((SECONDS - start))
wait "$short_reset"
record bench-short-reset-rejects $? $((SECONDS - start))
wait "$probe"
record bench-probe $? $((SECONDS - start))

# Force the probe's states on the build that bench-probe made
check bench-probe-buffer-rejects scripts/expect_reject.sh \
  '^occupancy_probe: FAIL, cycle [0-9]+: row 1 write buffer holds 3 records' \
  tests/bench_probe.sh +test=directed +probe_force_states
check bench-probe-queue-rejects scripts/expect_reject.sh \
  '^occupancy_probe: FAIL, cycle [0-9]+: lane queue of row 1, column 2 holds two records' \
  tests/bench_probe.sh +test=directed +probe_force_states

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
