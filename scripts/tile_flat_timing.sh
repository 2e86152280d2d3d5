#!/usr/bin/env bash
# Lane tile models against the tile timed flat
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/tile_flat_timing.sh --tile RESULT [--views DIR] [--out DIR] [--bad]"
  echo "  --tile names the routed tile's netlist and parasitics without .v and .spef"
  echo "  --out names the output folder, build/tile_flat_timing/intact (or slow_model_at_FF) by default"
  echo "  --bad times the slow model at FF against the flat figures of FF"
  echo "  exit 0 pass, 1 a model misses flat timing, 2 the run could not be made"
}

tile=""
views=build/views
out=""
bad=0
while [ $# -gt 0 ]; do
  case $1 in
    --tile) tile=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --bad) bad=1; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
if [ -z "$tile" ]; then
  usage
  exit 2
fi
if [ -z "$out" ]; then
  out=build/tile_flat_timing/intact
  [ "$bad" -eq 1 ] && out=build/tile_flat_timing/slow_model_at_FF
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
start=$SECONDS

say() {
  echo "Tile flat timing: $* ($((SECONDS - start)) s)"
}

give_up() {
  say "ERROR $*"
  exit 2
}

for file in "$tile.v" "$tile.spef" "$views/lane_tile_slow.lib" "$views/lane_tile_typical.lib" \
  "$views/lane_tile_fast.lib"; do
  [ -r "$file" ] || give_up "$file not found"
done
mkdir -p "$out"

# Build the harness around three copies of the tile
python3 scripts/tile_harness.py --tile-netlist "$tile.v" \
  --verilog "$out/harness.v" --spef "$out/harness.spef" || give_up "the harness was not built"

# Time one view of the harness at one corner
session() {
  local corner=$1
  local view=$2
  local model=$3
  say "$view at $corner, log in $out/${corner}_$view.log"
  FLAT_DESIGN=lane_tile_harness FLAT_CORNER=$corner FLAT_VIEW=$view FLAT_OUT=$out \
    FLAT_SDC=scripts/tile_harness.sdc TOP_NETLIST=$out/harness.v TOP_SPEF=$out/harness.spef \
    TILE_NETLIST=$tile.v TILE_SPEF=$tile.spef TILE_MODEL=$model \
    sta -no_splash -exit -threads 3 scripts/flat_timing.tcl > "$out/${corner}_$view.log" 2>&1
}

# Judge one model session by its own verdict
verdict() {
  local log=$1
  sed -n '/^Tile  *Group  *Pins  *Compared/,$p' "$log"
  if grep -q "^Flat timing: PASS at" "$log"; then
    return 0
  elif grep -q "^Flat timing: FAIL" "$log"; then
    return 1
  fi
  tail -n 20 "$log"
  give_up "$log ended without a verdict"
}

corners="SS TT FF"
[ "$bad" -eq 1 ] && corners=FF
failed=""
for corner in $corners; do
  session "$corner" flat "" || { tail -n 20 "$out/${corner}_flat.log"; give_up "the flat session at $corner failed"; }
  case $corner in
    SS) model=$views/lane_tile_slow.lib ;;
    TT) model=$views/lane_tile_typical.lib ;;
    FF) model=$views/lane_tile_fast.lib ;;
  esac
  [ "$bad" -eq 1 ] && model=$views/lane_tile_slow.lib
  session "$corner" model "$model"
  verdict "$out/${corner}_model.log" || failed="$failed $corner"
done

# Repeat the figures of each corner
for corner in $corners; do
  grep -E "^Flat timing: ($corner, |(PASS|FAIL) at $corner)" "$out/${corner}_model.log" | sed "s/ ([0-9]* s)\$//"
done

if [ -n "$failed" ]; then
  say "FAIL, the models miss flat timing at$failed"
  exit 1
fi
say "PASS at $corners"
