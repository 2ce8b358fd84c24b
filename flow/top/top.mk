# Top level flow targets

TOP_WORK = $(CURDIR)/build/flow_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/sav_top/base
LANE_VIEWS = $(TOP_WORK)/lane_views
LANE_ODB ?= $(CURDIR)/build/flow/results/asap7/sav_lane/base/3_place.odb

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS with '=', so the list goes on make's command line
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=4 \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: lane-abstract top-synth top-floorplan top-gpl top-place

# Lane views from the placed lane, one OpenROAD session per corner
lane-abstract:
	@test -f $(LANE_ODB) || { echo "lane-abstract: $(LANE_ODB) not found"; exit 1; }
	mkdir -p $(LANE_VIEWS)
	for corner in slow typical fast; do \
	  echo "lane-abstract: $$corner"; \
	  LANE_CORNER=$$corner LANE_ODB=$(LANE_ODB) LANE_VIEWS=$(LANE_VIEWS) \
	  LANE_SDC=$(CURDIR)/flow/top/lane_abstract.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -threads 4 -no_splash -exit $(CURDIR)/flow/top/lane_abstract.tcl \
	    > $(LANE_VIEWS)/lane_abstract_$$corner.log 2>&1 \
	    || { tail -20 $(LANE_VIEWS)/lane_abstract_$$corner.log; exit 1; }; \
	done

# Top stages. Each reruns its steps with do-*, because ORFS judges its inputs by date.
top-synth:
	@test -f $(LANE_VIEWS)/sav_lane.lef || { echo "top-synth: no lane views, run make lane-abstract"; exit 1; }
	rm -f $(TOP_RESULTS)/1_*
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) do-floorplan

top-gpl: top-floorplan
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

top-place: top-floorplan
	$(TOP_FLOW) do-place
	$(TOP_FLOW) do-3_6_place_repair_timing
