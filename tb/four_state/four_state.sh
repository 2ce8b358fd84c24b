#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail

# Exit with 1 when a control output is unknown, and with 2 when the check
# cannot run. A case file adds its plusargs to the run.
case_file=${1:-}
name=four-state
run=four_state
if [ -n "$case_file" ]; then
  run=$(basename "$case_file" .args)
  name=four-state-$run
fi
scripts=$(cd "$(dirname "$0")" && pwd)

stop() {
  echo "$name: FAIL, $*"
  exit 2
}

for variable in GATESIM_DIR CELL_MODELS SRAM_MODEL FOUR_STATE_TOP_NETLIST FOUR_STATE_LANE_NETLIST; do
  [ -n "${!variable:-}" ] || stop "$variable is not set"
done
for file in "$CELL_MODELS" "$SRAM_MODEL" "$FOUR_STATE_TOP_NETLIST" "$FOUR_STATE_LANE_NETLIST" $case_file; do
  [ -f "$file" ] || stop "$file not found"
done
plusargs=()
if [ -n "$case_file" ]; then
  read -r -a plusargs < "$case_file"
fi
work=$GATESIM_DIR/four_state
mkdir -p "$work"

# Compile the synthesized netlists when a source is newer than the image
sources=("$scripts/four_state_tb.sv" "$FOUR_STATE_TOP_NETLIST" "$FOUR_STATE_LANE_NETLIST" "$CELL_MODELS" "$SRAM_MODEL")
image=$work/four_state.vvp
rebuild=0
[ -f "$image" ] || rebuild=1
for source in "${sources[@]}"; do
  [ "$source" -nt "$image" ] && rebuild=1
done
if [ $rebuild -eq 1 ]; then
  echo "$name: compiling $FOUR_STATE_TOP_NETLIST and $FOUR_STATE_LANE_NETLIST with Icarus"
  start=$SECONDS
  rm -f "$image"
  timeout 1800 iverilog -g2012 -s four_state_tb -o "$image" "${sources[@]}" > "$work/iverilog.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -f "$image" ]; then
    tail -20 "$work/iverilog.log"
    stop "iverilog stopped with status $status, see $work/iverilog.log"
  fi
  echo "$name: compiled in $((SECONDS - start)) s"
fi

# Reset, release and idle
echo "$name: simulating ${plusargs[*]}"
start=$SECONDS
timeout 1800 vvp -n "$image" "${plusargs[@]}" 2>&1 | tee "$work/$run.log" | grep --line-buffered "four_state:"
status=$?
echo "$name: simulated in $((SECONDS - start)) s"
if [ $status -eq 0 ] && grep -q "^four_state: PASS" "$work/$run.log"; then
  echo "$name: PASS, no control output unknown after reset"
  exit 0
fi
if grep -q "four_state: FAIL, .* unknown control output samples" "$work/$run.log"; then
  echo "$name: FAIL, $(grep -o '[0-9]* unknown control output samples after reset' "$work/$run.log")"
  exit 1
fi
stop "the simulation ended with status $status and no verdict, see $work/$run.log"
