#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
#
# make signoff runs this in two phases: 'lane' after the lane's GDS, and
# 'top' after the top's. Each level's sign-off run empties its folder, so
# its netlist and parasitics are kept under build/signoff_keep for the lane
# views and the flat checks that follow. The lane phase keeps its step
# results for the top phase's summary and never stops make.
set -u -o pipefail
cd "$(dirname "$0")/.."

lane_flow=build/flow/results/asap7/sav_lane/base
lane_final=build/lane_eco
top_flow=build/flow_top/results/asap7/sav_top/repair
keep=build/signoff_keep
passed=0
failed=0
timings=()

step() {
  local name=$1
  shift
  local begin=$SECONDS
  echo
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    timings+=("$(printf 'pass  %-30s %6d s' "$name" $((SECONDS - begin)))")
  else
    failed=$((failed + 1))
    timings+=("$(printf 'FAIL  %-30s %6d s' "$name" $((SECONDS - begin)))")
  fi
}

# Keep a level's netlist and parasitics from its sign-off run
# A kept file is replaced only when its content differs apart from the
# SPEF's *DATE line. The lane's kept files are inputs of the lane-abstract
# stage, so a sign-off run of an unchanged lane, whose SPEF differs only in
# its date, must not make the lane views and the whole top stale.
keep_one() {
  local from=$1 to=$2
  [[ -f $from ]] || { echo "keep_views: $from is missing"; return 1; }
  if [[ -f $to ]] && cmp -s <(grep -v '^\*DATE ' "$from") <(grep -v '^\*DATE ' "$to"); then
    echo "keep_views: $to kept, unchanged apart from its date"
    return 0
  fi
  cp "$from" "$to"
  echo "keep_views: $to written"
}

keep_views() {
  local level=$1 file
  mkdir -p "$keep/$level"
  keep_one build/signoff/$level/layout/final.v "$keep/$level/final.v" || return 1
  for file in SS TT FF; do
    keep_one build/signoff/$level/parasitics/$file.spef "$keep/$level/$file.spef" || return 1
  done
}

# Sign-off runs
# signoff exits 0 for OPEN, so the verdict line decides the step.
# SIGNOFF_JOBS caps its cores beside a layout run.
signoff_level() {
  local level=$1
  signoff run signoff/$level.toml --record ${SIGNOFF_JOBS:+-j $SIGNOFF_JOBS} | tee build/signoff_$level.log
  tail -1 build/signoff_$level.log | grep -q '^SIGNOFF PASS'
}

# An ECO layout's macros are compared with the frozen layout's DEF, the fourth argument
floorplan_check() {
  env ${4:+CHECK_FROZEN_DEF=$4} CHECK_LEVEL=$1 CHECK_DB=$2 CHECK_CONFIG=$3 \
    openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl
}

slvt_check() {
  SLVT_INPUT=$1 openroad -no_splash -exit scripts/slvt_share.tcl
}

# Flat timing of the top with the given lane's kept views
flat_timing() {
  local lane=${1:-sav_lane}
  FLAT_WORK=build/timing/flat_$lane \
    FLAT_TOP_NETLIST=$keep/sav_top/final.v FLAT_LANE_NETLIST=$keep/$lane/final.v \
    FLAT_TOP_SPEF_SLOW=$keep/sav_top/SS.spef FLAT_TOP_SPEF_FAST=$keep/sav_top/FF.spef \
    FLAT_LANE_SPEF_SLOW=$keep/$lane/SS.spef FLAT_LANE_SPEF_FAST=$keep/$lane/FF.spef \
    sta -no_splash -exit scripts/flat_timing.tcl
}

# Flat timing of the func mode with the SRAMs derated at the kit's corner ratio
flat_timing_kit() {
  local lane=${1:-sav_lane}
  FLAT_SRAM_DERATE=kit FLAT_MODES=func FLAT_WORK=build/timing/flat_kit_$lane \
    FLAT_TOP_NETLIST=$keep/sav_top/final.v FLAT_LANE_NETLIST=$keep/$lane/final.v \
    FLAT_TOP_SPEF_SLOW=$keep/sav_top/SS.spef FLAT_TOP_SPEF_FAST=$keep/sav_top/FF.spef \
    FLAT_LANE_SPEF_SLOW=$keep/$lane/SS.spef FLAT_LANE_SPEF_FAST=$keep/$lane/FF.spef \
    sta -no_splash -exit scripts/flat_timing.tcl
}

# SRAM paths of a lane at the kit's corner ratio, one corner a session
sram_paths() {
  local level=$1 corner status=0
  for corner in SS TT FF; do
    SRAM_CORNER=$corner SRAM_NETLIST=$keep/$level/final.v SRAM_SPEF=$keep/$level/$corner.spef \
      sta -no_splash -exit scripts/sram_derate.tcl || status=1
  done
  return $status
}

# Every n-well of the layout, the lanes' included, holds an n+ tap
well_taps() {
  ${PYTHON_EXE:-python3} scripts/well_taps.py "$1" "$2"
}

clock_trees() {
  FLAT_TOP_NETLIST=$keep/sav_top/final.v FLAT_LANE_NETLIST=$keep/sav_lane/final.v \
    FLAT_TOP_SPEF_SLOW=$keep/sav_top/SS.spef FLAT_TOP_SPEF_FAST=$keep/sav_top/FF.spef \
    FLAT_LANE_SPEF_SLOW=$keep/sav_lane/SS.spef FLAT_LANE_SPEF_FAST=$keep/sav_lane/FF.spef \
    CLOCK_LANE_SPEF_SLOW=$keep/sav_lane/SS.spef CLOCK_LANE_SPEF_FAST=$keep/sav_lane/FF.spef \
    CLOCK_TOP_SPEF_SLOW=$keep/sav_top/SS.spef CLOCK_TOP_SPEF_FAST=$keep/sav_top/FF.spef \
    sta -no_splash -exit scripts/clock_tree.tcl
}

phase=${1:-all}

# The late change: the lane's ECO on its routed database, its views, the
# top streamed again with it, both sign-off runs and flat timing
if [[ $phase == eco ]]; then
  step "ECO sources" make -f eco/eco.mk eco-src
  step "ECO RTL synthesis" make -f eco/lane_eco.mk eco-synth
  step "lane ECO layout" make -f eco/lane_eco.mk eco-lane
  step "lane ECO macros and scan" floorplan_check sav_lane build/eco/lane/final.odb flow/lane/config.mk \
    build/lane_eco/6_final.def
  step "sav_lane_eco sign-off" signoff_level sav_lane_eco
  step "sav_lane_eco views kept" keep_views sav_lane_eco
  step "ECO SRAM paths at the kit's ratio" sram_paths sav_lane_eco
  step "ECO lane views and top GDS" make -f eco/top_eco.mk eco-top
  step "sav_top_eco sign-off" signoff_level sav_top_eco
  step "ECO top well taps" well_taps build/eco/top/final.gds sav_top
  step "flat timing after the ECO" flat_timing sav_lane_eco
  step "flat timing after the ECO, SRAMs at the kit's ratio" flat_timing_kit sav_lane_eco
  echo
  echo "=== summary"
  printf '%s\n' "${timings[@]}"
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 ]]
  exit
fi

if [[ $phase == lane || $phase == all ]]; then
  step "sav_lane sign-off" signoff_level sav_lane
  step "sav_lane views kept" keep_views sav_lane
  step "slack reserved for the refusal" sta -no_splash -exit scripts/refusal_slack.tcl
  step "SRAM paths at the kit's ratio" sram_paths sav_lane
  mkdir -p "$keep"
  printf '%s\n' "${timings[@]}" >"$keep/lane.timings"
  echo "$passed $failed" >"$keep/lane.counts"
  [[ $phase == lane ]] && exit 0
else
  if [[ -f $keep/lane.counts ]]; then
    read -r passed failed <"$keep/lane.counts"
    mapfile -t timings <"$keep/lane.timings"
  else
    step "sav_lane sign-off results" false
  fi
fi

step "sav_top sign-off" signoff_level sav_top
step "sav_top views kept" keep_views sav_top

step "lane floorplan and scan" floorplan_check sav_lane $lane_flow/3_3_place_gp.odb flow/lane/config.mk
# The top is checked on its final layout: on the global placement the gap
# between lane columns 0 and 1 read 479 cells in top run 11, and none once
# the detailed placement had moved them out (runs/top_run11.rst).
step "top floorplan and scan" floorplan_check sav_top $top_flow/6_final.odb flow/top/config.mk
step "top well taps" well_taps $top_flow/6_final.gds sav_top
step "lane SLVT share" slvt_check $lane_final/6_final.odb
step "top SLVT share" slvt_check $top_flow/6_final.odb
step "flat timing" flat_timing
step "flat timing, SRAMs at the kit's ratio" flat_timing_kit
step "clock trees" clock_trees
step "lane scan shift" make scan-sim-lane SCAN_LANE_ODB=$PWD/$lane_final/6_final.odb
step "top scan shift" make scan-sim-top SCAN_LANE_ODB=$PWD/$lane_final/6_final.odb SCAN_TOP_ODB=$PWD/$top_flow/6_final.odb
step "four-state reset" make four-state
step "own checks on bad inputs" bash scripts/check_cases.sh
# The scan cut case cuts a chain of the lane's final layout, the one that the
# shift step reads. In the netlist written from the base flow's database a
# buffer drives a net of a scan input port's name, which Verilator refuses
# (ASSIGNIN).
step "simulation checks on bad inputs" make sims-cases SCAN_LANE_ODB=$PWD/$lane_final/6_final.odb
step "late change" bash scripts/signoff_all.sh eco

echo
echo "=== summary"
printf '%s\n' "${timings[@]}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
