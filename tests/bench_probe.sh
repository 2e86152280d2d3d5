#!/usr/bin/env bash
# Top-level bench with the write buffer and lane queue probe
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tests/bench_probe.sh [PLUSARG...]"
  echo "  runs the bench with tb/occupancy_probe.sv bound in, once for each run of design.json,"
  echo "  or once with the plusargs given (add +probe_force_states to put the forbidden states in)"
  echo "  exit 0 when every run ends in BENCH PASS with no probe failure, 1 when one fails, 2 when it could not be made"
}

give_up() {
  echo "bench_probe: ERROR $*"
  exit 2
}

case "${1:-}" in
  -h|--help) usage; exit 0 ;;
esac
out=build/bench_probe
start=$SECONDS

step() {
  echo "bench_probe: $* ($((SECONDS - start)) s)"
}

for tool in verilator make python3; do
  command -v $tool > /dev/null || give_up "$tool not found on PATH"
done
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || give_up "design.json could not be read"
mkdir -p "$out"

# Build the bench under the probe's top, with the same models as tests/bench_fault.sh
sources="tb/scan_cells.v tb/fakeram_256x128_model.v $rtl_files tb/phase_checker.sv tb/tiler_tb.sv tb/occupancy_probe.sv"
if [ -x "$out/obj/probe" ] && [ -z "$(find $sources tb/tiler_tb_tests.svh design.json -newer "$out/obj/probe")" ]; then
  step "reusing $out/obj/probe, no source is newer"
else
  step "building the bench and the probe with verilator"
  rm -rf "$out/obj"
  # shellcheck disable=SC2086
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
      --Mdir "$out/obj" --top-module occupancy_probe_tb -o probe -Itb $sources > "$out/build.log" 2>&1 \
    && make -s -C "$out/obj" -f Voccupancy_probe_tb.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 \
    || give_up "the bench could not be built, last lines of $out/build.log:
$(tail -n 20 "$out/build.log")"
fi

# List the runs
runs=()
if [ $# -gt 0 ]; then
  runs+=("$*")
else
  while IFS= read -r line; do
    runs+=("$line")
  done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
  [ ${#runs[@]} -gt 0 ] || give_up "design.json lists no bench runs"
fi

# Run each and judge the bench's verdict and the probe's
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$out/$name.log
  step "running $plusargs"
  # shellcheck disable=SC2086
  "$out/obj/probe" $plusargs +period_ns=0.943 > "$log" 2>&1
  grep -E '^(BENCH (PASS|FAIL)|occupancy_probe: )' "$log" | grep -v ', cycle [0-9]*: ' | sed 's/^/    /'
  grep -E '^occupancy_probe: FAIL' "$log" | head -n 3
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH ERROR' "$log" \
      && grep -q '^occupancy_probe: 0 failures' "$log" && ! grep -q '^occupancy_probe: FAIL' "$log"; then
    step "$plusargs: PASS"
  else
    step "$plusargs: FAIL, $(grep -c '^occupancy_probe: FAIL' "$log") probe failures, bench verdict '${verdict:-none}'"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  step "FAIL, $failed of ${#runs[@]} runs failed"
  exit 1
fi
step "PASS, ${#runs[@]} runs"
