# Lane refusal ECO on the routed lane

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
SHELL := /bin/bash
STAGE := $(ECO_ROOT)/scripts/stage.sh

FROZEN_DIR := $(ECO_ROOT)/build/lane_eco
SIGNOFF_SPEF_DIR := $(ECO_ROOT)/build/signoff_keep/sav_lane
LANE_ECO_DIR := $(ECO_ROOT)/build/eco/lane
LANE_ECO_THREADS ?= 8

# Cells and views of the frozen flow
LANE_ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_LIBS := $(foreach vt,LVT RVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_GROUPS)))) \
  $(LIB_DIR)/fakeram_256x64.lib
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
FILL_MASTERS := $(foreach vt,L R,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
  DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
LANE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
LANE_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

LANE_ECO_INPUTS := $(FROZEN_DIR)/6_final.odb $(FROZEN_DIR)/6_final.def $(FROZEN_DIR)/6_final.sdc \
  $(SIGNOFF_SPEF_DIR)/SS.spef $(SIGNOFF_SPEF_DIR)/FF.spef \
  $(ECO_ROOT)/eco/lane_eco.tcl $(ECO_ROOT)/eco/lane_eco.mk $(ECO_ROOT)/eco/lane_refusal.v \
  $(ECO_ROOT)/eco/lane_refusal_synth.tcl $(ECO_ROOT)/eco/lane_terms.py \
  $(ECO_ROOT)/flow/scripts/slew_twins.tcl $(ECO_ROOT)/flow/scripts/footprint_twins.tcl \
  $(ECO_ROOT)/constraints/sav_lane_func.sdc $(ECO_ROOT)/constraints/sav_lane.sdc

# Other files in the folder, such as the synthesized RTL for the
# equivalence check, are left alone
LANE_ECO_OUTPUTS := refusal_cells.v refusal_synth.log frozen.v terms.tcl netlist.v netlist.odb estimate.odb \
  lane_eco.log final.odb final.def final.v final.spef final.gds gds.log klayout.lyt placement.rpt route_drc.rpt \
  setup_slow.rpt hold_fast.rpt lvt_swaps.txt lane_eco_swap.log slew_twins.tcl slew_twins.spef \
  slew_extraction.log slew_twins.log

.PHONY: eco-lane eco-lane-run eco-synth eco-synth-run

# The ECO reruns when the frozen database or an ECO file changes
eco-lane:
	cd $(ECO_ROOT) && STAGE_STAMPS=$(ECO_ROOT)/build/stamps $(STAGE) eco-lane $(LANE_ECO_INPUTS) -- \
	  $(MAKE) -f $(ECO_ROOT)/eco/lane_eco.mk eco-lane-run

eco-lane-run:
	mkdir -p $(LANE_ECO_DIR)
	cd $(LANE_ECO_DIR) && rm -f $(LANE_ECO_OUTPUTS)
	@echo "eco-lane: synthesizing the refusal logic"
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_DIR=$(ECO_ROOT)/eco ECO_NETLIST=$(LANE_ECO_DIR)/refusal_cells.v \
	  DONT_USE_CELLS="$(LANE_ECO_DONT_USE)" \
	  yosys -q -c $(ECO_ROOT)/eco/lane_refusal_synth.tcl -l $(LANE_ECO_DIR)/refusal_synth.log
	@echo "eco-lane: running the ECO on the frozen lane"
	# OpenROAD reads its main script a command at a time while it runs: run a copy
	cp $(ECO_ROOT)/eco/lane_eco.tcl $(LANE_ECO_DIR)/lane_eco.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) FROZEN_DIR=$(FROZEN_DIR) OUTPUT_DIR=$(LANE_ECO_DIR) \
	  SIGNOFF_SPEF_DIR=$(SIGNOFF_SPEF_DIR) ECO_NETLIST=$(LANE_ECO_DIR)/refusal_cells.v \
	  ECO_DIR=$(ECO_ROOT)/eco PYTHON_EXE=$(PYTHON_EXE) \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" FILL_CELLS="$(FILL_MASTERS)" \
	  openroad -no_splash -threads $(LANE_ECO_THREADS) -exit $(LANE_ECO_DIR)/lane_eco.tcl \
	  2>&1 | tee $(LANE_ECO_DIR)/lane_eco.log; test $${PIPESTATUS[0]} -eq 0
ifneq ($(ECO_STEP),)
	@echo "eco-lane: stopped at ECO_STEP=$(ECO_STEP), outputs in $(LANE_ECO_DIR)"
else
	@echo "eco-lane: applying the LVT swaps to the routed lane"
	ECO_STEP=swap PLATFORM_DIR=$(PLATFORM_DIR) FROZEN_DIR=$(FROZEN_DIR) OUTPUT_DIR=$(LANE_ECO_DIR) \
	  openroad -no_splash -exit $(LANE_ECO_DIR)/lane_eco.tcl 2>&1 | tee $(LANE_ECO_DIR)/lane_eco_swap.log; \
	  test $${PIPESTATUS[0]} -eq 0
	test -s $(LANE_ECO_DIR)/final.odb
	@echo "eco-lane: footprint twins for drivers near the slew limit"
	$(MAKE) -f $(ECO_ROOT)/eco/lane_eco.mk eco-lane-slew
	@echo "eco-lane: streaming the GDS"
	$(MAKE) -f $(ECO_ROOT)/eco/lane_eco.mk eco-lane-gds
	@echo "eco-lane: done, outputs in $(LANE_ECO_DIR)"
endif

# Patched RTL synthesized alone, with the lane's own settings, for the
# equivalence check of the ECO lane
ECO_SRC := $(ECO_ROOT)/build/eco/src
ECO_SYNTH_HOME := $(LANE_ECO_DIR)/synth
ECO_SYNTH_RESULT := $(ECO_SYNTH_HOME)/results/asap7/sav_lane/base/1_2_yosys.v
ECO_SYNTH_FILES = $(ECO_SRC)/rtl/lane/sav_lane_pkg.sv \
  $(filter-out %/sav_lane_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/lane/*.sv))) \
  $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv))

# The sources come from the command line, which overrides the lane
# configuration's own list in every ORFS sub-make
eco-synth:
	@test -d $(ECO_SRC)/rtl/lane || { echo "eco-synth: $(ECO_SRC) is missing, run make -f eco/eco.mk eco-src"; exit 1; }
	cd $(ECO_ROOT) && STAGE_STAMPS=$(ECO_ROOT)/build/stamps $(STAGE) eco-synth $(ECO_SRC) \
	  $(ECO_ROOT)/flow/lane/config.mk $(ECO_ROOT)/constraints/sav_lane.sdc $(ECO_ROOT)/eco/lane_eco.mk -- \
	  $(MAKE) -f $(ECO_ROOT)/eco/lane_eco.mk eco-synth-run

eco-synth-run:
	@echo "eco-synth: synthesizing $(ECO_SRC) into $(ECO_SYNTH_HOME)"
	rm -rf $(ECO_SYNTH_HOME) $(LANE_ECO_DIR)/eco_synth.v
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ECO_ROOT)/flow/lane/config.mk \
	  WORK_HOME=$(ECO_SYNTH_HOME) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LANE_ECO_THREADS) \
	  DONT_USE_CELLS="$(LANE_ECO_DONT_USE)" VERILOG_FILES="$(ECO_SYNTH_FILES)" $(ECO_SYNTH_RESULT)
	test -s $(ECO_SYNTH_RESULT)
	@# Check for the refusal counter, which the frozen RTL ties to 0
	@grep -q 'g_counter\[7\]\.g_count\.total' $(ECO_SYNTH_RESULT) || \
	  { echo "eco-synth: no refusal counter in $(ECO_SYNTH_RESULT), so the patched sources were not read"; exit 1; }
	cp $(ECO_SYNTH_RESULT) $(LANE_ECO_DIR)/eco_synth.v
	@echo "eco-synth: wrote $(LANE_ECO_DIR)/eco_synth.v"

# The term finder must stop on a lane that lacks one of its terms
LANE_TERMS_CASE := $(ECO_ROOT)/tests/cases/lane_terms_missing_term.txt
LANE_TERMS_LIBS := $(filter-out %fakeram_256x64.lib,$(SLOW_LIBS))

.PHONY: eco-terms-case
eco-terms-case:
	mkdir -p $(LANE_ECO_DIR)/terms_case
	$(PYTHON_EXE) $(ECO_ROOT)/eco/lane_terms_case.py --case $(LANE_TERMS_CASE) --netlist $(FROZEN_DIR)/6_final.v \
	  --liberty $(LANE_TERMS_LIBS) --output $(LANE_ECO_DIR)/terms_case/netlist.v
	@expect=$$(sed -n 's/^expect //p' $(LANE_TERMS_CASE)); \
	$(PYTHON_EXE) $(ECO_ROOT)/eco/lane_terms.py --netlist $(LANE_ECO_DIR)/terms_case/netlist.v \
	  --liberty $(LANE_TERMS_LIBS) --output $(LANE_ECO_DIR)/terms_case/terms.tcl \
	  > $(LANE_ECO_DIR)/terms_case/lane_terms.log 2>&1; status=$$?; \
	grep "ERROR" $(LANE_ECO_DIR)/terms_case/lane_terms.log; \
	if [ $$status -eq 1 ] && grep -q "ERROR: $$expect" $(LANE_ECO_DIR)/terms_case/lane_terms.log; then \
	  echo "eco-terms-case: the finder stopped on $(notdir $(LANE_TERMS_CASE)), as it should"; \
	else \
	  echo "eco-terms-case: $(notdir $(LANE_TERMS_CASE)) was not caught (status $$status)"; exit 1; \
	fi

# Compare the ECO netlist with the resynthesized RTL by random simulation,
# in a minute where the equivalence check takes several. It is not a proof.
ECO_COMPARE_NETLIST ?= $(LANE_ECO_DIR)/final.v
ECO_COMPARE_REFERENCE ?= $(LANE_ECO_DIR)/eco_synth.v

.PHONY: eco-compare eco-compare-case
eco-compare:
	$(PYTHON_EXE) $(ECO_ROOT)/eco/lane_compare.py --netlist $(ECO_COMPARE_NETLIST) \
	  --reference $(ECO_COMPARE_REFERENCE) --liberty $(LANE_TERMS_LIBS)

# The comparison must fail on the ECO netlist without one of its terms
eco-compare-case:
	mkdir -p $(LANE_ECO_DIR)/compare_case
	$(PYTHON_EXE) $(ECO_ROOT)/eco/lane_terms_case.py --case $(LANE_TERMS_CASE) --netlist $(ECO_COMPARE_NETLIST) \
	  --liberty $(LANE_TERMS_LIBS) --output $(LANE_ECO_DIR)/compare_case/netlist.v
	@$(PYTHON_EXE) $(ECO_ROOT)/eco/lane_compare.py --netlist $(LANE_ECO_DIR)/compare_case/netlist.v \
	  --reference $(ECO_COMPARE_REFERENCE) --liberty $(LANE_TERMS_LIBS) --seeds 1; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "eco-compare-case: $(notdir $(LANE_TERMS_CASE)) made the comparison fail, as it should"; \
	else \
	  echo "eco-compare-case: $(notdir $(LANE_TERMS_CASE)) was not caught (status $$status)"; exit 1; \
	fi

# Footprint twins for the cells that drive a pin over 90% of the slew limit
# on the routed ECO lane's own extraction, one session extracting and one
# swapping (flow/scripts/slew_twins.tcl); the route of every signal net
# moves frozen nets' wires, and one frozen AND2 then read 320.7 ps.
LANE_SLEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SLEW_DB=$(LANE_ECO_DIR)/final.odb \
  SLEW_SPEF_FILE=$(LANE_ECO_DIR)/slew_twins.spef SLEW_SDC=$(ECO_ROOT)/constraints/sav_lane_func.sdc \
  SLEW_DEF=$(LANE_ECO_DIR)/final.def SLEW_VERILOG=$(LANE_ECO_DIR)/final.v \
  FOOTPRINT_TWINS=$(ECO_ROOT)/flow/scripts/footprint_twins.tcl \
  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)"

.PHONY: eco-lane-slew
eco-lane-slew:
	cp $(ECO_ROOT)/flow/scripts/slew_twins.tcl $(LANE_ECO_DIR)/slew_twins.tcl
	$(LANE_SLEW_ENV) openroad -no_splash -threads $(LANE_ECO_THREADS) -exit $(LANE_ECO_DIR)/slew_twins.tcl \
	  > $(LANE_ECO_DIR)/slew_extraction.log 2>&1 || { tail -30 $(LANE_ECO_DIR)/slew_extraction.log; exit 1; }
	$(LANE_SLEW_ENV) SLEW_SPEF=1 openroad -no_splash -threads $(LANE_ECO_THREADS) -exit $(LANE_ECO_DIR)/slew_twins.tcl \
	  > $(LANE_ECO_DIR)/slew_twins.log 2>&1 || { tail -30 $(LANE_ECO_DIR)/slew_twins.log; exit 1; }
	grep "slew_twins:" $(LANE_ECO_DIR)/slew_extraction.log $(LANE_ECO_DIR)/slew_twins.log

# Stream the ECO lane's GDS from its DEF
.PHONY: eco-lane-gds
eco-lane-gds:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(LANE_ECO_DIR)/klayout.lyt --lef-files $(LANE_LEFS) --reference-dir $(LANE_ECO_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sav_lane -rd in_def=$(LANE_ECO_DIR)/final.def \
	  -rd in_files="$(LANE_GDS)" -rd seal_file="" -rd out_file=$(LANE_ECO_DIR)/final.gds \
	  -rd tech_file=$(LANE_ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANE_ECO_DIR)/gds.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(LANE_ECO_DIR)/final.gds
