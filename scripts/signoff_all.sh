#!/usr/bin/env bash
# Full rebuild and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
tile_jobs=${TILE_SIGNOFF_JOBS:-4}
cores=${NUM_CORES:-8}
mkdir -p build/signoff_all
results=build/signoff_all/results.txt
: > "$results"
start_all=$SECONDS

# Run one step, log it, and record its outcome
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff_all: start $name at $(date -u +%FT%TZ)"
  "$@" > "build/signoff_all/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  if [ "$status" -eq 0 ]; then
    echo "pass $name" >> "$results"
    echo "signoff_all: pass $name ($seconds s)"
  else
    echo "FAIL $name" >> "$results"
    echo "signoff_all: FAIL $name ($seconds s), last lines of build/signoff_all/$name.log:"
    tail -n 15 "build/signoff_all/$name.log"
  fi
  return "$status"
}

# Run the sign-off command, which signs a level off only with SIGNOFF PASS
signoff_level() {
  local log
  log=$(mktemp)
  signoff run "signoff/$1.toml" -j "$2" 2>&1 | tee "$log"
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
  rm -f "$log"
  echo "verdict: ${verdict:-none}"
  # The verdict line names the design and the counts after the verdict itself
  [[ "$verdict" == "SIGNOFF PASS "* || "$verdict" == "SIGNOFF PASS" ]]
}

# A step that shows a check rejecting a bad input passes only on the check's own verdict for
# that fault (scripts/expect_reject.sh), so that a crash or a missing file never counts.

# Build the lane tile to GDS and its views
step tile-final make tile-final NUM_CORES="$cores"
step tile-views make tile-views NUM_CORES="$cores"

# Check the tile and sign it off beside the top's build, which needs only the tile's views
tile_checks() {
step tile-lef-check make tile-lef-check
step tile-lef-check-rejects scripts/expect_reject.sh '^FAIL  pins: 1 missing from the LEF: res_out\[7\]$' make tile-lef-check-bad
step tile-gds-check make tile-gds-check
step tile-gds-check-rejects scripts/expect_reject.sh '^FAIL  pin labels: 1 of [0-9]+ without a label in place: job_in\[5\]$' \
  make tile-gds-check-bad
step tile-netlist-check make tile-netlist-check
step tile-netlist-check-rejects scripts/expect_reject.sh '^FAIL  parasitics no_net_SS.spef: 1 drivers without full parasitics' \
  make tile-netlist-check-bad
step tile-netlist-check-gate-rejects scripts/expect_reject.sh '^FAIL  clock gates shift: 1 of [0-9]+ pass no rising clock edge: ' \
  make tile-netlist-check-gate-bad
step tile-netlist-check-enable-rejects scripts/expect_reject.sh '^FAIL  scan enable shift: [0-9]+ of [0-9]+ SE pins not held at 1' \
  make tile-netlist-check-enable-bad
step tile-model-check make tile-model-check NUM_CORES="$cores"
step tile-model-check-rejects scripts/expect_reject.sh '^FAIL  res_out: no path in the model$' \
  make tile-model-check-bad
step tile-signoff signoff_level lane_tile "$tile_jobs"
touch build/signoff_all/tile-signoff.done
step tile-scan make tile-scan
step tile-scan-rejects scripts/expect_reject.sh '^scan_check: chain 3: FAIL' make tile-scan-bad
step tile-clock-report make tile-clock-report
step tile-clock-report-rejects scripts/expect_reject.sh '^Clock report: FAIL, [0-9]+ of [0-9]+ targets missed' make tile-clock-report-bad
step tile-flat-timing make tile-flat-timing
step tile-flat-timing-rejects scripts/expect_reject.sh '^Flat timing: FAIL, [0-9]+ of [0-9]+ pin groups differ' \
  make tile-flat-timing-bad
step four-state make four-state
step four-state-rejects scripts/expect_reject.sh '^four_state: FAIL, [0-9]+ errors shown' make four-state-bad
}
rm -f build/signoff_all/tile-signoff.done
tile_checks &
tile_group=$!

# Build the top on the tile's views
step top-final make tiler-final NUM_CORES="$cores"

# Sign the top off beside its views and own checks, once the tile's sign-off has ended
# The top's levels check and its power read the tile's report. Run beside the tile's run, which
# empties that folder first, the top's run on top-e03 found no tile report: levels failed, and the
# power left the 16 tiles out (61.3 mW, against 261.9 mW on top-e02).
top_signoff_after_tile() {
  while [ ! -e build/signoff_all/tile-signoff.done ] && kill -0 "$tile_group" 2> /dev/null; do
    sleep 10
  done
  step top-signoff signoff_level tiler "$jobs"
}
top_signoff_after_tile &
top_signoff=$!
step top-eco-check-rejects scripts/expect_reject.sh '^ECO: FAIL, [0-9]+ signal nets without wires in 5_5_eco_' \
  make tiler-eco-check-bad NUM_CORES="$cores"
step top-views make tiler-views NUM_CORES="$cores"
step top-lef-check make tiler-lef-check
step top-lef-check-rejects scripts/expect_reject.sh '^FAIL  pins: 1 missing from the LEF: out_data\[7\]$' make tiler-lef-check-bad
step top-gds-check make tiler-gds-check
step top-gds-check-rejects scripts/expect_reject.sh '^FAIL  pin labels: 1 of [0-9]+ without a label in place: in_data\[5\]$' \
  make tiler-gds-check-bad
step top-netlist-check make tiler-netlist-check
step top-netlist-check-rejects scripts/expect_reject.sh '^FAIL  parasitics no_net_SS.spef: 1 drivers without full parasitics' \
  make tiler-netlist-check-bad
step top-model-check make tiler-model-check NUM_CORES="$cores"
step top-model-check-rejects scripts/expect_reject.sh '^FAIL  out_data: no path in the model$' \
  make tiler-model-check-bad

step top-scan make tiler-scan
step top-scan-rejects scripts/expect_reject.sh '^scan_check: chain 17: FAIL' make tiler-scan-bad
step top-clock-report make tiler-clock-report
step top-clock-report-rejects scripts/expect_reject.sh '^Clock report: FAIL, [0-9]+ of [0-9]+ targets missed' make tiler-clock-report-bad
step top-well-taps make tiler-well-taps
step top-well-taps-rejects scripts/expect_reject.sh '^Well taps: FAIL$' make tiler-well-taps-bad
step top-abutting-nets make tiler-abutting-nets
step top-abutting-nets-rejects scripts/expect_reject.sh '^Abutting nets: FAIL$' make tiler-abutting-nets-bad

wait "$tile_group" "$top_signoff"

# Time the top flat on both levels' sign-off netlists and parasitics
step flat-timing make flat-timing
step flat-timing-rejects scripts/expect_reject.sh '^Flat timing: FAIL, [0-9]+ of [0-9]+ pin groups differ' make flat-timing-bad

failures=$(grep -c '^FAIL ' "$results")
passes=$(grep -c '^pass ' "$results")
echo "signoff_all: failed steps: $(grep '^FAIL ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "signoff_all: $passes passed, $failures failed in $(( (SECONDS - start_all) / 60 )) minutes"
[ "$failures" -eq 0 ]
