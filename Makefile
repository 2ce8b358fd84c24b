# Penang-SAV build

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := $(CURDIR)/build/flow
STAGE := scripts/stage.sh

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS with '=', so
# the list must come from make's command line.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LANE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
  WORK_HOME=$(WORK_HOME) \
  FLOW_HOME=$(FLOW_HOME) \
  DONT_USE_CELLS="$(LANE_DONT_USE)"

LANE_RESULTS := $(WORK_HOME)/results/asap7/sav_lane/base
# The lane's final layout is the timing ECO's, made on the flow's routed lane
LANE_FINAL := $(CURDIR)/build/lane_eco
# The stage key holds each recipe's command as make expands it, so the
# makefiles are not inputs: a new target must not rebuild every level.
LANE_CONFIG := flow/lane/config.mk

.PHONY: all signoff lane lane-synth lane-floorplan lane-gpl lane-place lane-cts lane-route lane-final lane-timing \
  model pictures clean

all: signoff

# Every level to GDS, then sign-off and the project's own checks
# The lane is signed off first, so that its views for the top carry the
# sign-off run's own parasitics.
signoff: lane-timing
	bash scripts/signoff_all.sh lane
	$(MAKE) lane-abstract LANE_SPEF_DIR=$(CURDIR)/build/signoff_keep/sav_lane
	$(MAKE) top-repair
	bash scripts/signoff_all.sh top

# Lane partition
# Each stage runs when its inputs' content changed (scripts/stage.sh), and
# then reruns its ORFS steps with do-*, since ORFS judges inputs by date.
lane: lane-timing

lane-synth:
	$(STAGE) lane-synth $(LANE_CONFIG) rtl/lane rtl/common -- \
	  sh -c 'rm -f $(LANE_RESULTS)/1_* && $(LANE_FLOW) synth'

lane-floorplan: lane-synth
	$(STAGE) lane-floorplan build/stamps/lane-synth $(LANE_CONFIG) constraints/sav_lane.sdc \
	  flow/scripts/lane_pins.tcl flow/scripts/lane_floorplan.tcl flow/scripts/scan_replace.tcl \
	  flow/scripts/lane_pdn.tcl -- \
	  $(LANE_FLOW) do-floorplan

# Global placement alone, for CI
lane-gpl: lane-floorplan
	$(STAGE) lane-gpl build/stamps/lane-floorplan $(LANE_CONFIG) flow/scripts/lane_post_gpl.tcl \
	  flow/scripts/scan_stitch.tcl flow/scripts/check_constraints.tcl -- \
	  $(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

lane-place: lane-floorplan
	$(STAGE) lane-place build/stamps/lane-floorplan $(LANE_CONFIG) flow/scripts/lane_post_gpl.tcl \
	  flow/scripts/scan_stitch.tcl flow/scripts/check_constraints.tcl flow/scripts/lane_pre_resize.tcl -- \
	  $(LANE_FLOW) do-place

lane-cts: lane-place
	$(STAGE) lane-cts build/stamps/lane-place $(LANE_CONFIG) \
	  flow/scripts/lane_pre_cts.tcl flow/scripts/lane_post_cts.tcl -- \
	  $(LANE_FLOW) do-cts

lane-route: lane-cts
	$(STAGE) lane-route build/stamps/lane-cts $(LANE_CONFIG) -- \
	  $(LANE_FLOW) do-route

lane-final: lane-route
	$(STAGE) lane-final build/stamps/lane-route $(LANE_CONFIG) -- \
	  sh -c '$(LANE_FLOW) do-finish && $(LANE_FLOW) do-gds'

# Timing ECO on the routed lane, for the last picoseconds and pins
# It extracts the routed lane as sign-off does and writes the lane's final
# layout to build/lane_eco (runs/lane_run7.rst).
lane-timing: lane-final
	$(STAGE) lane-timing build/stamps/lane-final flow/scripts/lane_timing_eco.tcl constraints/sav_lane.sdc \
	  constraints/sav_lane_func.sdc -- \
	  $(MAKE) -f flow/lane/lane_eco.mk lane-eco-run LANE_ECO_SPEF= LANE_ECO_THREADS=12

# Layout pictures, committed under runs/pictures
PYTHON_EXE ?= python3
PICTURE_STAGE ?= routed
PICTURE_ODB_LANE ?= $(LANE_FINAL)/6_final.odb
PICTURE_ODB_TOP ?= $(CURDIR)/build/flow_top/results/asap7/sav_top/repair/6_final.odb

pictures:
	mkdir -p build/pictures runs/pictures
	PICTURE_ODB=$(PICTURE_ODB_LANE) PICTURE_BOXES=build/pictures/sav_lane.boxes openroad -no_splash -exit scripts/layout_boxes.tcl
	PICTURE_BOXES=build/pictures/sav_lane.boxes PICTURE_PNG=runs/pictures/sav_lane_$(PICTURE_STAGE).png PICTURE_WIDTH=360 $(PYTHON_EXE) scripts/layout_picture.py
	PICTURE_ODB=$(PICTURE_ODB_TOP) PICTURE_BOXES=build/pictures/sav_top.boxes openroad -no_splash -exit scripts/layout_boxes.tcl
	PICTURE_BOXES=build/pictures/sav_top.boxes PICTURE_PNG=runs/pictures/sav_top_$(PICTURE_STAGE).png PICTURE_WIDTH=640 $(PYTHON_EXE) scripts/layout_picture.py

# Protocol models
model:
	$(MAKE) -C model

-include flow/top/top.mk
-include tb/sims.mk

clean:
	rm -rf build/stamps $(WORK_HOME)/results/asap7/sav_lane $(WORK_HOME)/logs/asap7/sav_lane \
	  $(WORK_HOME)/objects/asap7/sav_lane $(WORK_HOME)/reports/asap7/sav_lane

# Hand-off views for chip integration
include flow/handoff.mk
