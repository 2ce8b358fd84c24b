# Top after the lane's late change

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SHELL := /bin/bash
STAGE := $(ECO_ROOT)/scripts/stage.sh

TOP_FROZEN_DIR := $(ECO_ROOT)/build/flow_top/results/asap7/sav_top/repair
TOP_FROZEN_OBJECTS := $(ECO_ROOT)/build/flow_top/objects/asap7/sav_top/repair
ECO_LANE_DIR := $(ECO_ROOT)/build/eco/lane
ECO_LANE_VIEWS := $(ECO_ROOT)/build/eco/lane_views
ECO_LANE_SPEF_DIR ?= $(ECO_ROOT)/build/signoff_keep/sav_lane_eco
ECO_TOP_DIR := $(ECO_ROOT)/build/eco/top

.PHONY: eco-lane-views eco-top

# Write the ECO'd lane's views, one corner a session, with the parasitics
# of its own sign-off run
eco-lane-views:
	cd $(ECO_ROOT) && $(STAGE) eco-lane-views $(ECO_LANE_DIR)/final.odb $(ECO_LANE_DIR)/final.gds $(ECO_LANE_SPEF_DIR) \
	  flow/top/lane_abstract.tcl flow/top/lane_abstract.sdc -- \
	  $(MAKE) -C $(ECO_ROOT) lane-abstract-run LANE_ODB=$(ECO_LANE_DIR)/final.odb LANE_GDS=$(ECO_LANE_DIR)/final.gds \
	    LANE_VIEWS=$(ECO_LANE_VIEWS) LANE_SPEF_DIR=$(ECO_LANE_SPEF_DIR)

# Stream the frozen top with the ECO'd lane's layout
# The top's own database is not changed, so only its GDS is written again.
eco-top: eco-lane-views
	cd $(ECO_ROOT) && $(STAGE) eco-top $(TOP_FROZEN_DIR)/6_final.def $(ECO_LANE_VIEWS)/sav_lane.gds eco/top_eco.mk -- \
	  $(MAKE) -f $(ECO_ROOT)/eco/top_eco.mk eco-top-run

.PHONY: eco-top-run
eco-top-run:
	mkdir -p $(ECO_TOP_DIR)
	rm -f $(ECO_TOP_DIR)/final.gds
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sav_top -rd in_def=$(TOP_FROZEN_DIR)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(ECO_LANE_VIEWS)/sav_lane.gds" \
	  -rd seal_file="" -rd out_file=$(ECO_TOP_DIR)/final.gds \
	  -rd tech_file=$(TOP_FROZEN_OBJECTS)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_TOP_DIR)/gds.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(ECO_TOP_DIR)/final.gds
