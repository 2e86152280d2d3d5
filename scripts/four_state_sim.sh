#!/usr/bin/env bash
# Four-state reset simulation of the top
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/four_state_sim.sh [--out DIR] [--remove-reset REGISTER] [--case PATH]"
  echo "  --remove-reset takes the reset away from one register of the flat netlist (u_axi.bvalid_q)"
  echo "  exit 0 pass, 1 a control output was unknown or the bench failed, 2 the run could not be made"
}

out=""
remove_reset=""
case_path=tests/cases/directed
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --remove-reset) remove_reset=$2; shift 2 ;;
    --case) case_path=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
if [ -z "$out" ]; then
  out=build/four_state/intact
  [ -n "$remove_reset" ] && out=build/four_state/remove_reset
fi

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
start=$SECONDS

step() {
  echo "four_state: $* ($((SECONDS - start)) s)"
}

give_up() {
  echo "four_state: ERROR $*"
  echo "FOUR STATE ERROR"
  exit 2
}

# Check the tools and inputs
for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || give_up "$tool not found on PATH"
done
[ -f "$cell_models" ] || give_up "cell models $cell_models not found"
for suffix in head prims index; do
  [ -f "$case_path.$suffix.hex" ] || give_up "case file $case_path.$suffix.hex not found"
done
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || give_up "design.json could not be read"
for file in $rtl_files; do
  [ -f "$file" ] || give_up "RTL file $file not found"
done
rm -rf "$out"
mkdir -p "$out"

# Declare the cells that the simulator takes from models
cat > "$out/blackboxes.sv" << 'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule

(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
endmodule
EOF

# Take the reset mux away from one register when asked
# The reset has priority in every always_ff block, so the mux that drives the flop's D input is the reset mux.
break_reset=""
if [ -n "$remove_reset" ]; then
  break_reset="select -set flop w:$remove_reset %ci1:+[Q] t:\$dff %i; select -assert-count 1 @flop;
    select -set reset_mux @flop %ci1:+[D] %ci1:+[Y] t:\$mux %i; select -assert-count 1 @reset_mux;
    rename -enumerate -pattern reset_removed_% @reset_mux; connect -port reset_removed_0 \\S 1'0;"
  step "removing the reset of $remove_reset"
fi

# Elaborate the RTL into one flat netlist without initial values
step "elaborating tiler with yosys"
yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top tiler \
    $out/blackboxes.sv $rtl_files; setattr -unset init; hierarchy -check -top tiler; proc; flatten; opt_clean;
    $break_reset write_verilog -noattr $out/tiler_flat.v" > /dev/null 2>&1 \
  || give_up "yosys failed, last lines of $out/yosys.log:
$(tail -n 20 "$out/yosys.log")"
if grep -qE '^\s*initial\b|^\s*reg\b[^;]*=' "$out/tiler_flat.v"; then
  give_up "the flat netlist gives some register an initial value"
fi
step "flat netlist $out/tiler_flat.v, $(grep -c '^\s*reg\b' "$out/tiler_flat.v") registers and memories, none initialized"

# Compile the bench with the kit's clock gate model and the setup store model
# The specify blocks are skipped because Icarus can't parse some of the kit's timing paths, and the bench is zero-delay.
step "compiling with iverilog"
iverilog -g2012 -gno-specify -s four_state_tb -o "$out/four_state.vvp" tb/four_state_tb.sv "$out/tiler_flat.v" \
    "$cell_models" tb/fakeram_256x128_model.v > "$out/iverilog.log" 2>&1 \
  || give_up "iverilog failed, last lines of $out/iverilog.log:
$(tail -n 20 "$out/iverilog.log")"

# Run the bench
step "simulating"
timeout 900 vvp -n "$out/four_state.vvp" +case="$case_path" 2>&1 | grep -v 'Not enough words in the file' \
  | tee "$out/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && give_up "the simulation timed out"
[ "$status" -eq 0 ] || give_up "vvp exited with status $status"

# Judge the log
if grep -q '^FOUR STATE PASS$' "$out/sim.log" && ! grep -qE 'ERROR|FOUR STATE FAIL' "$out/sim.log"; then
  step "pass"
  exit 0
fi
if grep -q '^FOUR STATE FAIL$' "$out/sim.log"; then
  step "FAIL, $(grep -c 'four_state: ERROR' "$out/sim.log") errors shown in $out/sim.log"
  exit 1
fi
give_up "the bench gave no verdict"
