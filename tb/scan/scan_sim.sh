#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

# Exit with 1 when a chain is broken, and with 2 when the check cannot run
mode=${1:-}
case_file=${2:-}
case $mode in
  lane | top | lane-cut) ;;
  *) echo "usage: scan_sim.sh lane | top | lane-cut CASE"; exit 2 ;;
esac
name=scan-sim-$mode
scripts=$(cd "$(dirname "$0")" && pwd)
threads=${SIMS_THREADS:-4}

stop() {
  echo "$name: FAIL, $*"
  exit 2
}

for variable in GATESIM_DIR CELL_MODELS SRAM_MODEL SCAN_LANE_ODB; do
  [ -n "${!variable:-}" ] || stop "$variable is not set"
done
[ "$mode" != top ] || [ -n "${SCAN_TOP_ODB:-}" ] || stop "SCAN_TOP_ODB is not set"
[ "$mode" != lane-cut ] || [ -f "$case_file" ] || stop "no cut case given"
for file in "$CELL_MODELS" "$SRAM_MODEL" "$SCAN_LANE_ODB"; do
  [ -f "$file" ] || stop "$file not found"
done
work=$GATESIM_DIR/scan_${mode//-/_}
mkdir -p "$work"

# Trace the chains of one database and write its netlist
trace() {
  local odb=$1 folder=$2 lane_chains=${3:-}
  mkdir -p "$folder"
  echo "$name: tracing chains in $odb ($(date -r "$odb" '+%Y-%m-%d %H:%M'))"
  SCAN_ODB=$odb SCAN_VERILOG=$folder/netlist.v.new SCAN_CHAINS=$folder/chains.txt \
    SCAN_ELEMENTS=$folder/elements.txt SCAN_LANE_CHAINS=$lane_chains \
    timeout 900 openroad -threads "$threads" -no_splash -exit "$scripts/scan_netlist.tcl" \
    > "$folder/trace.log" 2>&1
  local status=$?
  grep "^scan_netlist:" "$folder/trace.log"
  if grep -q "^scan_netlist: FAIL," "$folder/trace.log"; then
    echo "$name: FAIL, the chains of $odb are broken"
    exit 1
  fi
  if [ $status -ne 0 ] || ! grep -q "^scan_netlist: wrote" "$folder/trace.log"; then
    tail -5 "$folder/trace.log"
    stop "chain trace stopped with status $status, see $folder/trace.log"
  fi

  # Keep an unchanged netlist, so that the simulator is not rebuilt
  if cmp -s "$folder/netlist.v.new" "$folder/netlist.v"; then
    rm "$folder/netlist.v.new"
  else
    mv "$folder/netlist.v.new" "$folder/netlist.v"
  fi
}

case $mode in
  lane)
    trace "$SCAN_LANE_ODB" "$work"
    netlists=("$work/netlist.v")
    chains=$work/chains.txt
    defines=()
    ;;
  lane-cut)
    trace "$SCAN_LANE_ODB" "$work"
    ${PYTHON_EXE:-python3} "$scripts/cut_chain.py" --case "$case_file" --elements "$work/elements.txt" \
      --input "$work/netlist.v" --output "$work/netlist_cut.v.new" || stop "cut_chain.py failed"
    if cmp -s "$work/netlist_cut.v.new" "$work/netlist_cut.v"; then
      rm "$work/netlist_cut.v.new"
    else
      mv "$work/netlist_cut.v.new" "$work/netlist_cut.v"
    fi
    netlists=("$work/netlist_cut.v")
    chains=$work/chains.txt
    defines=()
    ;;
  top)
    [ -f "$SCAN_TOP_ODB" ] || stop "$SCAN_TOP_ODB not found"
    trace "$SCAN_LANE_ODB" "$work/lane"
    trace "$SCAN_TOP_ODB" "$work" "$work/lane/chains.txt"
    netlists=("$work/netlist.v" "$work/lane/netlist.v")
    chains=$work/chains.txt
    defines=(-DSCAN_TOP)
    ;;
esac

# Build the simulator when a source is newer than it
sources=("$scripts/scan_tb.sv" "${netlists[@]}" "$CELL_MODELS" "$SRAM_MODEL")
binary=$work/obj/scan_tb
rebuild=0
[ -x "$binary" ] || rebuild=1
for source in "${sources[@]}"; do
  [ "$source" -nt "$binary" ] && rebuild=1
done
if [ $rebuild -eq 1 ]; then
  echo "$name: building the simulator with Verilator, $threads jobs"
  start=$SECONDS
  timeout 5400 verilator --binary --timing -j "$threads" -O3 --top-module scan_tb "${defines[@]}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --Mdir "$work/obj" -o scan_tb "${sources[@]}" > "$work/verilator.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -x "$binary" ]; then
    tail -20 "$work/verilator.log"
    stop "Verilator stopped with status $status, see $work/verilator.log"
  fi
  echo "$name: built in $((SECONDS - start)) s"
fi

# Shift the patterns through every chain
echo "$name: simulating"
start=$SECONDS
timeout 3600 "$binary" +chains="$chains" 2>&1 | tee "$work/sim.log" | grep --line-buffered "^scan_tb:"
status=$?
echo "$name: simulated in $((SECONDS - start)) s"
if [ $status -eq 0 ] && grep -q "^scan_tb: PASS" "$work/sim.log"; then
  echo "$name: PASS, $(grep -c 'mismatches$' "$work/sim.log") chains shift their patterns"
  exit 0
fi
if grep -q "^scan_tb: FAIL, .* chains broken" "$work/sim.log"; then
  echo "$name: FAIL, $(grep '^scan_tb: FAIL' "$work/sim.log" | sed 's/^scan_tb: FAIL, //')"
  exit 1
fi
stop "the simulation ended with status $status and no verdict, see $work/sim.log"
