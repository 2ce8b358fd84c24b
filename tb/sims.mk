# Scan and four-state simulations

SIMS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
SIMS_THREADS ?= 4

GATESIM_DIR := $(SIMS_ROOT)/build/gatesim
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
LANE_BASE := $(SIMS_ROOT)/build/flow/results/asap7/sav_lane/base
TOP_BASE := $(SIMS_ROOT)/build/flow_top/results/asap7/sav_top/base

# Cell models from the slow-corner Liberty of the three Vt flavours. The
# kit's Verilog models cover only the RVT cells, and the netlists also use
# LVT cells.
CELL_LIBERTY := $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
CELL_MODELS := $(GATESIM_DIR)/cells.v

# The SRAM model without its specify block, which Icarus cannot parse
SRAM_MODEL := $(GATESIM_DIR)/fakeram_256x64.v

# The newer of the final and the placed database of each level
SCAN_LANE_ODB ?= $(firstword $(shell ls -t $(LANE_BASE)/6_final.odb $(LANE_BASE)/3_place.odb 2>/dev/null))
SCAN_TOP_ODB ?= $(firstword $(shell ls -t $(TOP_BASE)/6_final.odb $(TOP_BASE)/3_place.odb 2>/dev/null))

FOUR_STATE_TOP_NETLIST ?= $(TOP_BASE)/1_2_yosys.v
FOUR_STATE_LANE_NETLIST ?= $(LANE_BASE)/1_2_yosys.v

SCAN_CUT_CASE := $(SIMS_ROOT)/tests/cases/scan_cut_chain.txt
FOUR_STATE_CASE := $(SIMS_ROOT)/tests/cases/four_state_no_reset.args

SIMS_ENV = GATESIM_DIR=$(GATESIM_DIR) CELL_MODELS=$(CELL_MODELS) SRAM_MODEL=$(SRAM_MODEL) \
  SCAN_LANE_ODB=$(SCAN_LANE_ODB) SCAN_TOP_ODB=$(SCAN_TOP_ODB) \
  FOUR_STATE_TOP_NETLIST=$(FOUR_STATE_TOP_NETLIST) FOUR_STATE_LANE_NETLIST=$(FOUR_STATE_LANE_NETLIST) \
  PYTHON_EXE=$(PYTHON_EXE) SIMS_THREADS=$(SIMS_THREADS)

.PHONY: scan-sim-lane scan-sim-top four-state sims-cases

$(CELL_MODELS): $(SIMS_ROOT)/tb/scan/cell_models.py
	@mkdir -p $(GATESIM_DIR)
	@test -n "$(CELL_LIBERTY)" || { echo "cell models: no Liberty in $(ASAP7_DIR)/lib/NLDM"; exit 1; }
	$(PYTHON_EXE) $< --output $@.new $(CELL_LIBERTY)
	mv $@.new $@

$(SRAM_MODEL): $(ASAP7_DIR)/verilog/fakeram_256x64.v
	@mkdir -p $(GATESIM_DIR)
	sed '/^ *specify/,/^ *endspecify/d' $< > $@

scan-sim-lane: $(CELL_MODELS) $(SRAM_MODEL)
	@$(SIMS_ENV) bash $(SIMS_ROOT)/tb/scan/scan_sim.sh lane

scan-sim-top: $(CELL_MODELS) $(SRAM_MODEL)
	@$(SIMS_ENV) bash $(SIMS_ROOT)/tb/scan/scan_sim.sh top

four-state: $(CELL_MODELS) $(SRAM_MODEL)
	@$(SIMS_ENV) bash $(SIMS_ROOT)/tb/four_state/four_state.sh

# Each bad input must make its check fail, and fail for the planted fault
SCAN_CUT_CHAIN = $(shell awk '$$1 == "chain" { print $$2 }' $(SCAN_CUT_CASE))

sims-cases: $(CELL_MODELS) $(SRAM_MODEL)
	@failed=0; \
	$(SIMS_ENV) bash $(SIMS_ROOT)/tb/scan/scan_sim.sh lane-cut $(SCAN_CUT_CASE); status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^scan_tb: FAIL, 1 of" $(GATESIM_DIR)/scan_lane_cut/sim.log \
	  && grep -q "^scan_tb: chain $(SCAN_CUT_CHAIN) broken" $(GATESIM_DIR)/scan_lane_cut/sim.log; then \
	  echo "sims-cases: scan_cut_chain made scan-sim-lane fail on chain $(SCAN_CUT_CHAIN), as it should"; \
	else \
	  echo "sims-cases: scan_cut_chain was not caught (status $$status)"; failed=1; \
	fi; \
	$(SIMS_ENV) bash $(SIMS_ROOT)/tb/four_state/four_state.sh $(FOUR_STATE_CASE); status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "sims-cases: four_state_no_reset made four-state fail, as it should"; \
	else \
	  echo "sims-cases: four_state_no_reset was not caught (status $$status)"; failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then echo "sims-cases: PASS"; else echo "sims-cases: FAIL"; exit 1; fi
