#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/scan_shift_sim.sh --tile TILE.odb|TILE.v [--top TOP.odb|TOP.v] [options]"
  echo "  --top FILE         simulate the top with its 16 tiles, instead of the tile alone"
  echo "  --list FILE        cross-check the trace with the stitch's scan_chains.txt of the level simulated"
  echo "  --break-chain N    reconnect one SI pin of chain N before tracing, a deliberately broken netlist"
  echo "  --simulator NAME   icarus (four-state, the tile's default) or verilator (the top's default)"
  echo "  --seed N           pattern seed, 1 unless given"
  echo "  --out DIR          build folder, build/scan_sim/LEVEL/intact or build/scan_sim/LEVEL/broken_chain_N unless given"
  echo "  exit 0 pass, 1 a chain failed, 2 the run could not be made"
}

tile=""
top=""
list=""
break_chain=""
simulator=""
seed=1
out=""
while [ $# -gt 0 ]; do
  case $1 in
    --tile) tile=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --list) list=$2; shift 2 ;;
    --break-chain) break_chain=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

start=$SECONDS

step() {
  echo "scan_shift: $* ($((SECONDS - start)) s)"
}

give_up() {
  echo "scan_shift: ERROR $*"
  echo "SCAN SHIFT ERROR"
  exit 2
}

[ -n "$tile" ] || { usage; exit 2; }
level=lane_tile
[ -n "$top" ] && level=tiler
simulator=${simulator:-$([ "$level" = tiler ] && echo verilator || echo icarus)}
if [ -z "$out" ]; then
  out=build/scan_sim/$level/intact
  [ -n "$break_chain" ] && out=build/scan_sim/$level/broken_chain_$break_chain
fi

# Check the tools and inputs
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_models="$kit_models/asap7sc7p5t_AO_RVT_TT_201020.v $kit_models/asap7sc7p5t_OA_RVT_TT_201020.v
  $kit_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit_models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit_models/empty.v tb/scan_cells.v"
macro_models="rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_64x28.sv tb/fakeram_256x128_model.v"
for tool in python3 timeout; do
  command -v $tool > /dev/null || give_up "$tool not found on PATH"
done
case $simulator in
  icarus) command -v iverilog > /dev/null && command -v vvp > /dev/null || give_up "iverilog or vvp not found on PATH" ;;
  verilator) command -v verilator > /dev/null || give_up "verilator not found on PATH" ;;
  *) give_up "unknown simulator $simulator" ;;
esac
for file in $cell_models $macro_models "$tile" $top $list; do
  [ -f "$file" ] || give_up "$file not found"
done
rm -rf "$out"
mkdir -p "$out"

# Write a netlist from a database, or take a netlist as it is
netlist_of() {
  local source=$1
  local target=$2
  case $source in
    *.odb)
      command -v openroad > /dev/null || give_up "openroad not found on PATH"
      step "writing $target from $source"
      printf 'read_db %s\nwrite_verilog %s\n' "$source" "$target" > "$target.tcl"
      timeout 1200 openroad -no_splash -exit "$target.tcl" > "$target.log" 2>&1 \
        || give_up "openroad could not write $target, see $target.log"
      [ -s "$target" ] || give_up "openroad wrote no netlist to $target" ;;
    *.v)
      cp "$source" "$target" ;;
    *)
      give_up "$source is neither a database (.odb) nor a netlist (.v)" ;;
  esac
}

netlist_of "$tile" "$out/lane_tile.v"
if [ "$level" = tiler ]; then
  netlist_of "$top" "$out/tiler.v"
fi

# Break one chain of the level simulated when asked
trace() {
  python3 scripts/scan_chains.py trace "$@"
}

tile_trace_status=0
if [ "$level" = lane_tile ]; then
  netlist=$out/lane_tile.v
  trace_arguments=(--top lane_tile --scan-enable scan_en_in)
else
  netlist=$out/tiler.v
  step "tracing the tile netlist"
  trace --netlist "$out/lane_tile.v" --top lane_tile --scan-enable scan_en_in --out "$out/lane_tile_chains.json" \
    | tee "$out/lane_tile_trace.log"
  tile_trace_status=${PIPESTATUS[0]}
  [ "$tile_trace_status" -le 1 ] || give_up "the tile netlist could not be traced"
  trace_arguments=(--top tiler --scan-enable scan_en --tile-netlist "$out/lane_tile.v"
    --tile-chains "$out/lane_tile_chains.json")
fi
if [ -n "$break_chain" ]; then
  step "breaking chain $break_chain"
  trace --netlist "$netlist" "${trace_arguments[@]}" --out "$out/intact_chains.json" > "$out/intact_trace.log"
  python3 scripts/scan_chains.py break --netlist "$netlist" --chains "$out/intact_chains.json" \
      --chain "$break_chain" --out "$out/broken.v" || give_up "chain $break_chain could not be broken"
  netlist=$out/broken.v
fi

# Trace every chain from its scan input to its scan output
step "tracing $netlist"
list_arguments=()
[ -n "$list" ] && list_arguments=(--list "$list")
trace --netlist "$netlist" "${trace_arguments[@]}" "${list_arguments[@]}" --out "$out/chains.json" | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
[ "$trace_status" -le 1 ] || give_up "the netlist could not be traced"

# Rename cells to the modelled threshold and check that every cell has a model
step "preparing the simulation netlists"
sim_netlists=("$netlist" "$out/sim_$level.v")
sources=("$out/sim_$level.v")
if [ "$level" = tiler ]; then
  sim_netlists+=("$out/lane_tile.v" "$out/sim_lane_tile.v")
  sources+=("$out/sim_lane_tile.v" $macro_models)
fi
python3 scripts/scan_chains.py models --models $cell_models $macro_models --netlists "${sim_netlists[@]}" \
  || give_up "some cells have no simulation model"

# Write the pattern, longer than the longest chain
python3 scripts/scan_chains.py pattern --chains "$out/chains.json" --seed "$seed" --out "$out/pattern.txt" \
  || give_up "no pattern was written"
cycles=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['cycles'])" "$out/pattern.txt.json")

# Compile and shift
defines=()
[ "$level" = tiler ] && defines=(-DSCAN_TOP)
step "compiling with $simulator"
if [ "$simulator" = icarus ]; then
  # The specify blocks are skipped because Icarus can't parse some of the kit's timing paths.
  iverilog -g2012 -gno-specify "${defines[@]}" -s scan_shift_tb -o "$out/scan_shift.vvp" tb/scan_shift_tb.sv \
      "${sources[@]}" $cell_models > "$out/compile.log" 2>&1 \
    || give_up "iverilog failed, last lines of $out/compile.log:
$(tail -n 20 "$out/compile.log")"
  run=(vvp -n "$out/scan_shift.vvp")
else
  # The kit's table-based primitives are never used here, and their guards keep Verilator from reading them.
  guards=$(grep -ho '_udp_def_[a-z0-9_]*_' $cell_models | sort -u | sed 's/^/+define+/')
  timeout 3600 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      "${defines[@]}" $guards --top-module scan_shift_tb -Mdir "$out/verilator" tb/scan_shift_tb.sv \
      "${sources[@]}" $cell_models > "$out/compile.log" 2>&1 \
    || give_up "verilator failed, last lines of $out/compile.log:
$(tail -n 20 "$out/compile.log")"
  run=("$out/verilator/Vscan_shift_tb")
fi
step "shifting $cycles cycles"
timeout 7200 "${run[@]}" +pattern="$out/pattern.txt" +observed="$out/observed.txt" +cycles="$cycles" \
  2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && give_up "the simulation timed out"
[ "$status" -eq 0 ] || give_up "the simulator exited with status $status"
grep -q '^SCAN SHIFT DONE$' "$out/sim.log" || give_up "the bench did not finish"

# Compare every scan output with its input pattern
step "checking"
python3 scripts/scan_chains.py check --chains "$out/chains.json" --pattern "$out/pattern.txt" \
  --observed "$out/observed.txt" | tee "$out/check.log"
check_status=${PIPESTATUS[0]}
[ "$check_status" -le 1 ] || give_up "the outputs could not be checked"
if [ "$tile_trace_status" -eq 0 ] && [ "$trace_status" -eq 0 ] && [ "$check_status" -eq 0 ]; then
  step "pass"
  echo "SCAN SHIFT PASS"
  exit 0
fi
step "FAIL, tile trace status $tile_trace_status, trace status $trace_status, check status $check_status"
echo "SCAN SHIFT FAIL"
exit 1
