#!/usr/bin/env bash
# Own checks on bad inputs

# Each case must make its check print its own FAIL verdict and exit 1. A
# crash or a pass fails this script.
set -u
cd "$(dirname "$0")/.."
cases=tests/cases
scratch=${TMPDIR:-/tmp}/penang-sav-cases.$$
mkdir -p "$scratch"
trap 'rm -rf "$scratch"' EXIT

passed=0
failed=0

expect_failure() {
  local name=$1 verdict=$2
  shift 2
  echo "case $name"
  "$@" >"$scratch/$name.log" 2>&1
  local status=$?
  grep -E '^(FAIL|slvt_share: |check_floorplan: |well_taps: |refusal_slack: |sram_derate: |pin_order: )' "$scratch/$name.log" | sed 's/^/  /'
  if [[ $status -eq 1 ]] && grep -qx "$verdict" "$scratch/$name.log"; then
    echo "  failed as expected"
    passed=$((passed + 1))
  else
    echo "  expected '$verdict' and exit 1, got exit $status:"
    tail -5 "$scratch/$name.log" | sed 's/^/  | /'
    failed=$((failed + 1))
  fi
}

# Lane floorplan and settings
expect_failure lane_floorplan "check_floorplan: FAIL" \
  env CHECK_PENDING=/dev/null CHECK_LEVEL=sav_lane CHECK_DB=$cases/lane_bad_floorplan.def CHECK_CONFIG=$cases/lane_bad_layers.mk \
  openroad -no_splash -exit scripts/check_floorplan.tcl

# Lane macros moved against the frozen layout
expect_failure lane_frozen_macros 'FAIL  macros_frozen .*' \
  env CHECK_PENDING=/dev/null CHECK_LEVEL=sav_lane CHECK_DB=$cases/lane_bad_floorplan.def CHECK_CONFIG=$cases/lane_bad_layers.mk \
  CHECK_FROZEN_DEF=$cases/lane_frozen_macros_moved.def openroad -no_splash -exit scripts/check_floorplan.tcl

# Top floorplan and settings
expect_failure top_floorplan "check_floorplan: FAIL" \
  env CHECK_PENDING=/dev/null CHECK_LEVEL=sav_top CHECK_DB=$cases/top_bad_floorplan.def CHECK_CONFIG=$cases/top_bad_layers.mk \
  CHECK_LEFS=$cases/sav_lane_outline.lef openroad -no_splash -exit scripts/check_floorplan.tcl

# Slack reserved for the refusal
expect_failure refusal_slack 'refusal_slack: FAIL worst .*' \
  env REFUSAL_NETLIST=$cases/refusal_lane.v REFUSAL_SPEF=none REFUSAL_SDC=$cases/refusal_tight.sdc REFUSAL_MIN_ENDPOINTS=5 \
  sta -no_splash -exit scripts/refusal_slack.tcl

# SRAM paths at the kit's corner ratio
expect_failure sram_derate 'sram_derate: FAIL at SS, 1 of 4 groups miss .*' \
  env SRAM_NETLIST=$cases/sram_derate_lane.v SRAM_SPEF=none SRAM_SDC=$cases/sram_derate_tight.sdc SRAM_CORNER=SS \
  sta -no_splash -exit scripts/sram_derate.tcl

# Lane pin order
expect_failure pin_order 'pin_order: FAIL, 2 problems, .* not written' \
  env PIN_ORDER_DEF=$cases/lane_pins_misplaced.def PIN_ORDER_OUTPUT=$scratch/pin_order.rst \
  openroad -no_splash -exit scripts/pin_order.tcl

# SLVT share
expect_failure slvt_share "slvt_share: FAIL" \
  env SLVT_INPUT=$cases/slvt_heavy.v openroad -no_splash -exit scripts/slvt_share.tcl

# Well taps on a layout with an n-well that holds no n+ active
python=${PYTHON_EXE:-python3}
"$python" $cases/well_untapped.py "$scratch/well_untapped.gds"
expect_failure well_taps "well_taps: FAIL" \
  "$python" scripts/well_taps.py "$scratch/well_untapped.gds" well_case

# Flat timing and clock tree on a two-lane netlist
# Each reads the slow corner's Liberty, which takes about 15 s.
expect_failure flat_timing "flat_timing: FAIL" \
  env FLAT_WORK=$scratch/flat FLAT_MODES=func FLAT_CORNERS=slow \
  FLAT_TOP_NETLIST=$cases/flat_top.v FLAT_LANE_NETLIST=$cases/flat_lane.v \
  FLAT_TOP_SPEF_SLOW=$cases/flat_top.spef FLAT_LANE_SPEF_SLOW=$cases/flat_lane.spef \
  FLAT_SDC_FUNC=$cases/flat_impossible.sdc sta -no_splash -exit scripts/flat_timing.tcl

expect_failure clock_tree "clock_tree: FAIL" \
  env CLOCK_WORK=$scratch/clock CLOCK_VIEWS=flat CLOCK_MODES=func CLOCK_CORNERS=slow \
  FLAT_TOP_NETLIST=$cases/flat_top.v FLAT_LANE_NETLIST=$cases/clock_skewed_lane.v \
  FLAT_TOP_SPEF_SLOW=$cases/flat_top.spef FLAT_LANE_SPEF_SLOW=$cases/clock_skewed_lane.spef \
  FLAT_SDC_FUNC=$cases/clock_case.sdc sta -no_splash -exit scripts/clock_tree.tcl

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
