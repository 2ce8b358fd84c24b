# Lane timing ECO on the routed lane
#
# make lane-timing runs it as the lane's last stage. Without LANE_ECO_SPEF it
# extracts the routed lane as sign-off does; with it, it reads those files.
#
# OpenROAD reads its main script a command at a time while it runs, so the
# script runs from a copy in the output folder: lane run 7's stage read its
# script after an edit and stopped on a fragment of the new text
# ('invalid command name "read_spefs]"').

LANE_ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
SHELL := /bin/bash

LANE_ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_ECO_FROZEN ?= $(LANE_ECO_ROOT)/build/flow/results/asap7/sav_lane/base
LANE_ECO_SPEF ?=
LANE_ECO_DIR ?= $(LANE_ECO_ROOT)/build/lane_eco
LANE_ECO_THREADS ?= 4

# Libraries of the three sign-off corners, LVT and RVT as in the flow
LANE_ECO_LIB_DIR := $(LANE_ECO_PLATFORM)/lib/NLDM
LANE_ECO_LIB_GROUPS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
lane_eco_libs = $(foreach vt,LVT RVT,$(addprefix $(LANE_ECO_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(LANE_ECO_LIB_GROUPS)))) \
  $(LANE_ECO_LIB_DIR)/fakeram_256x64.lib
LANE_ECO_FILL := $(foreach vt,L R,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
  DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
LANE_ECO_LEFS := $(LANE_ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LANE_ECO_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LANE_ECO_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(LANE_ECO_PLATFORM)/lef/fakeram_256x64.lef
LANE_ECO_GDS := $(LANE_ECO_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(LANE_ECO_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

LANE_ECO_ENV = PLATFORM_DIR=$(LANE_ECO_PLATFORM) FROZEN_DIR=$(LANE_ECO_FROZEN) SIGNOFF_SPEF_DIR=$(LANE_ECO_SPEF) \
  OUTPUT_DIR=$(LANE_ECO_DIR) LANE_FUNC_SDC=$(LANE_ECO_ROOT)/constraints/sav_lane_func.sdc \
  SLOW_LIB_FILES="$(call lane_eco_libs,SS)" TYPICAL_LIB_FILES="$(call lane_eco_libs,TT)" \
  FAST_LIB_FILES="$(call lane_eco_libs,FF)" FILL_CELLS="$(LANE_ECO_FILL)"

.PHONY: lane-eco-run lane-eco-estimate

lane-eco-run:
	rm -rf $(LANE_ECO_DIR)
	mkdir -p $(LANE_ECO_DIR)
	@echo "lane-eco: running the ECO on $(LANE_ECO_FROZEN)/6_final.odb"
	cp $(LANE_ECO_ROOT)/flow/scripts/lane_timing_eco.tcl $(LANE_ECO_DIR)/lane_timing_eco.tcl
	$(LANE_ECO_ENV) openroad -no_splash -threads $(LANE_ECO_THREADS) -exit $(LANE_ECO_DIR)/lane_timing_eco.tcl \
	  2>&1 | tee $(LANE_ECO_DIR)/lane_eco.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(LANE_ECO_DIR)/6_final.odb
	cp $(LANE_ECO_FROZEN)/6_final.sdc $(LANE_ECO_DIR)/6_final.sdc
	@echo "lane-eco: streaming the GDS"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_ECO_PLATFORM)/KLayout/asap7.lyt \
	  --output $(LANE_ECO_DIR)/klayout.lyt --lef-files $(LANE_ECO_LEFS) --reference-dir $(LANE_ECO_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sav_lane -rd in_def=$(LANE_ECO_DIR)/6_final.def \
	  -rd in_files="$(LANE_ECO_GDS)" -rd seal_file="" -rd out_file=$(LANE_ECO_DIR)/6_final.gds \
	  -rd tech_file=$(LANE_ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANE_ECO_DIR)/gds.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(LANE_ECO_DIR)/6_final.gds
	@echo "lane-eco: done, outputs in $(LANE_ECO_DIR)"

# Stop after the global route and report its estimate, in a folder of its own
lane-eco-estimate:
	rm -rf $(LANE_ECO_DIR)_estimate
	mkdir -p $(LANE_ECO_DIR)_estimate
	cp $(LANE_ECO_ROOT)/flow/scripts/lane_timing_eco.tcl $(LANE_ECO_DIR)_estimate/lane_timing_eco.tcl
	$(LANE_ECO_ENV) OUTPUT_DIR=$(LANE_ECO_DIR)_estimate LANE_ECO_STEP=estimate \
	  openroad -no_splash -threads $(LANE_ECO_THREADS) -exit $(LANE_ECO_DIR)_estimate/lane_timing_eco.tcl \
	  2>&1 | tee $(LANE_ECO_DIR)_estimate/lane_eco.log; test $${PIPESTATUS[0]} -eq 0
