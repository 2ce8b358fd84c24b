# Penang-SAV build

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := $(CURDIR)/build/flow

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS with '=', so
# the list must come from make's command line.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LANE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
  WORK_HOME=$(WORK_HOME) \
  FLOW_HOME=$(FLOW_HOME) \
  DONT_USE_CELLS='$(LANE_DONT_USE)'

LANE_RESULTS := $(WORK_HOME)/results/asap7/sav_lane/base

.PHONY: all lane-synth lane-floorplan lane-gpl lane-place model pictures clean

all: lane-place

# Lane partition
# Each target reruns its stages with do-*, because ORFS judges its inputs
# by date, and dates across checkouts mean nothing.
lane-synth:
	rm -f $(LANE_RESULTS)/1_*
	$(LANE_FLOW) synth

lane-floorplan: lane-synth
	$(LANE_FLOW) do-floorplan

lane-gpl: lane-floorplan
	$(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

lane-place: lane-floorplan
	$(LANE_FLOW) do-place
	$(LANE_FLOW) do-3_6_place_repair_timing

# Layout pictures of the placed levels, committed under runs/pictures
PYTHON_EXE ?= python3
PICTURE_ODB_LANE ?= $(LANE_RESULTS)/3_place.odb
PICTURE_ODB_TOP ?= $(CURDIR)/build/flow_top/results/asap7/sav_top/base/3_place.odb

pictures:
	mkdir -p build/pictures runs/pictures
	PICTURE_ODB=$(PICTURE_ODB_LANE) PICTURE_BOXES=build/pictures/sav_lane.boxes openroad -no_splash -exit scripts/layout_boxes.tcl
	PICTURE_BOXES=build/pictures/sav_lane.boxes PICTURE_PNG=runs/pictures/sav_lane_placed.png PICTURE_WIDTH=360 $(PYTHON_EXE) scripts/layout_picture.py
	PICTURE_ODB=$(PICTURE_ODB_TOP) PICTURE_BOXES=build/pictures/sav_top.boxes openroad -no_splash -exit scripts/layout_boxes.tcl
	PICTURE_BOXES=build/pictures/sav_top.boxes PICTURE_PNG=runs/pictures/sav_top_placed.png PICTURE_WIDTH=640 $(PYTHON_EXE) scripts/layout_picture.py

# Protocol models
model:
	$(MAKE) -C model

-include flow/top/top.mk

clean:
	rm -rf $(WORK_HOME)/results/asap7/sav_lane $(WORK_HOME)/logs/asap7/sav_lane \
	  $(WORK_HOME)/objects/asap7/sav_lane $(WORK_HOME)/reports/asap7/sav_lane
