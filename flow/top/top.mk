# Top level flow targets

TOP_WORK = $(CURDIR)/build/flow_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/sav_top/base
LANE_VIEWS = $(TOP_WORK)/lane_views
LANE_ODB ?= $(LANE_FINAL)/6_final.odb
LANE_GDS ?= $(LANE_FINAL)/6_final.gds

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS with '=', so the list goes on make's command line
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_THREADS ?= 12

TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_CONFIG := flow/top/config.mk

.PHONY: lane-abstract top top-synth top-floorplan top-gpl top-place top-cts top-route top-final top-timing

# Lane views for the top, one OpenROAD session per corner
# They come from the routed lane unless LANE_ODB names another database,
# as CI does with the lane's global placement. With LANE_SPEF_DIR they
# take the lane sign-off run's parasitics (SS, TT and FF), which is what
# make signoff does.
LANE_ABSTRACT_DEPS ?= $(if $(filter command line,$(origin LANE_ODB)),,lane-timing)

lane-abstract: $(LANE_ABSTRACT_DEPS)
	@test -f $(LANE_ODB) || { echo "lane-abstract: $(LANE_ODB) not found"; exit 1; }
	$(STAGE) lane-abstract $(LANE_ODB) $(if $(LANE_SPEF_DIR),$(LANE_SPEF_DIR)) flow/top/lane_abstract.tcl flow/top/lane_abstract.sdc -- \
	  $(MAKE) lane-abstract-run

.PHONY: lane-abstract-run
lane-abstract-run:
	rm -rf $(LANE_VIEWS)
	mkdir -p $(LANE_VIEWS)
	for corner in slow typical fast; do \
	  echo "lane-abstract: $$corner"; \
	  LANE_CORNER=$$corner LANE_ODB=$(LANE_ODB) LANE_VIEWS=$(LANE_VIEWS) $(if $(LANE_SPEF_DIR),LANE_SPEF_DIR=$(LANE_SPEF_DIR)) \
	  LANE_SDC=$(CURDIR)/flow/top/lane_abstract.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -threads 4 -no_splash -exit $(CURDIR)/flow/top/lane_abstract.tcl \
	    > $(LANE_VIEWS)/lane_abstract_$$corner.log 2>&1 \
	    || { tail -20 $(LANE_VIEWS)/lane_abstract_$$corner.log; exit 1; }; \
	done
	if [ -f $(LANE_GDS) ]; then cp $(LANE_GDS) $(LANE_VIEWS)/sav_lane.gds; fi
	cp constraints/sav_lane.sdc $(LANE_VIEWS)/sav_lane.sdc
	$(if $(LANE_SPEF_DIR),cp $(LANE_SPEF_DIR)/SS.spef $(LANE_VIEWS)/sav_lane.spef)

# Top stages
# The top starts from whatever lane views lane-abstract wrote last.
top: top-repair

top-synth:
	@test -f $(LANE_VIEWS)/sav_lane.lef || { echo "top-synth: no lane views, run make lane-abstract"; exit 1; }
	$(STAGE) top-synth build/stamps/lane-abstract $(TOP_CONFIG) rtl/top rtl/common -- \
	  sh -c 'rm -f $(TOP_RESULTS)/1_* && $(TOP_FLOW) synth'

top-floorplan: top-synth
	$(STAGE) top-floorplan build/stamps/top-synth $(TOP_CONFIG) constraints/sav_top.sdc \
	  constraints/sav_top_flow.sdc constraints/sav_top_margins.sdc flow/top/die_area.tcl flow/top/pin_place.tcl flow/top/lane_place.tcl \
	  flow/top/regions.tcl flow/top/pdn.tcl flow/top/top_post_pdn.tcl flow/top/top_post_floorplan.tcl flow/scripts/scan_replace.tcl \
	  constraints/sav_top_responses.sdc -- \
	  $(TOP_FLOW) do-floorplan

top-gpl: top-floorplan
	$(STAGE) top-gpl build/stamps/top-floorplan $(TOP_CONFIG) flow/top/top_post_gpl.tcl flow/top/port_registers.tcl \
	  flow/scripts/scan_stitch.tcl -- \
	  $(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

top-place: top-floorplan
	$(STAGE) top-place build/stamps/top-floorplan $(TOP_CONFIG) flow/top/top_pre_gpl.tcl flow/top/top_post_gpl.tcl flow/top/event_merge_place.tcl flow/top/port_registers.tcl flow/top/top_pre_resize.tcl \
	  flow/scripts/scan_stitch.tcl -- \
	  $(TOP_FLOW) do-place

top-cts: top-place
	$(STAGE) top-cts build/stamps/top-place $(TOP_CONFIG) flow/top/top_pre_cts.tcl \
	  flow/top/top_post_cts.tcl flow/top/lane_clock.tcl flow/top/clock_distribution.tcl flow/top/clock_balance.tcl \
	  flow/top/clock_rails.tcl -- \
	  $(TOP_FLOW) do-cts

top-route: top-cts
	$(STAGE) top-route build/stamps/top-cts $(TOP_CONFIG) flow/top/top_pre_grt.tcl flow/top/top_post_grt.tcl \
	  flow/top/clock_rails.tcl -- \
	  $(TOP_FLOW) do-route

# The routed top with its fill; the final report and GDS are made once,
# on the timing ECO's result (top-timing)
top-final: top-route
	$(STAGE) top-final build/stamps/top-route $(TOP_CONFIG) -- \
	  sh -c '$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc'

# Timing ECO on the routed top: cell swaps within their footprint, timed on
# the routed top's extraction (flow/top/top_timing_eco.tcl). Its result is
# the flow variant 'timing', whose final report and GDS the flow then makes
# from it; sign-off reads that variant.
TOP_TIMING_RESULTS = $(TOP_WORK)/results/asap7/sav_top/timing
TOP_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_LIB_GROUPS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
TOP_FILL_CELLS = $(foreach vt,R L,$(addsuffix ASAP7_75t_$(vt),FILLERxp5_ FILLER_ DECAPx1_ DECAPx2_ DECAPx4_ DECAPx6_ DECAPx10_))
top_libs = $(foreach vt,LVT RVT,$(addprefix $(TOP_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(TOP_LIB_GROUPS)))) \
  $(LANE_VIEWS)/sav_lane_$(2).lib

top-timing: top-final
	$(STAGE) top-timing build/stamps/top-final flow/top/top_timing_eco.tcl flow/scripts/footprint_twins.tcl flow/top/power_layer_rc.tcl \
	  flow/top/clock_rails.tcl flow/top/clock_slew.tcl \
	  constraints/sav_top_func.sdc constraints/sav_top.sdc constraints/sav_top_responses.sdc constraints/sav_top_margins.sdc -- \
	  $(MAKE) top-timing-run

.PHONY: top-timing-run
top-timing-run:
	rm -rf $(TOP_TIMING_RESULTS) $(TOP_WORK)/logs/asap7/sav_top/timing $(TOP_WORK)/reports/asap7/sav_top/timing \
	  $(TOP_WORK)/objects/asap7/sav_top/timing
	mkdir -p $(TOP_TIMING_RESULTS) $(TOP_WORK)/logs/asap7/sav_top/timing
	cp flow/top/top_timing_eco.tcl $(TOP_TIMING_RESULTS)/top_timing_eco.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_ECO_INPUT=$(TOP_RESULTS) TOP_ECO_OUTPUT=$(TOP_TIMING_RESULTS) \
	  TOP_FUNC_SDC=constraints/sav_top_func.sdc TOP_MARGIN_SDC=constraints/sav_top_margins.sdc \
	  FOOTPRINT_TWINS=$(CURDIR)/flow/scripts/footprint_twins.tcl TOP_CLOCK_RAILS=$(CURDIR)/flow/top/clock_rails.tcl \
	  TOP_CLOCK_SLEW=$(CURDIR)/flow/top/clock_slew.tcl \
	  SLOW_LIB_FILES="$(call top_libs,SS,slow)" TYPICAL_LIB_FILES="$(call top_libs,TT,typical)" \
	  FAST_LIB_FILES="$(call top_libs,FF,fast)" \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_TIMING_RESULTS)/top_timing_eco.tcl \
	  > $(TOP_WORK)/logs/asap7/sav_top/timing/top_extraction.log 2>&1 \
	  || { tail -30 $(TOP_WORK)/logs/asap7/sav_top/timing/top_extraction.log; exit 1; }
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_ECO_INPUT=$(TOP_RESULTS) TOP_ECO_OUTPUT=$(TOP_TIMING_RESULTS) \
	  TOP_ECO_SPEF=$(TOP_TIMING_RESULTS)/top_timing_eco.spef \
	  TOP_FUNC_SDC=constraints/sav_top_func.sdc TOP_MARGIN_SDC=constraints/sav_top_margins.sdc \
	  FOOTPRINT_TWINS=$(CURDIR)/flow/scripts/footprint_twins.tcl TOP_CLOCK_RAILS=$(CURDIR)/flow/top/clock_rails.tcl \
	  TOP_CLOCK_SLEW=$(CURDIR)/flow/top/clock_slew.tcl \
	  SLOW_LIB_FILES="$(call top_libs,SS,slow)" TYPICAL_LIB_FILES="$(call top_libs,TT,typical)" \
	  FAST_LIB_FILES="$(call top_libs,FF,fast)" \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_TIMING_RESULTS)/top_timing_eco.tcl \
	  > $(TOP_WORK)/logs/asap7/sav_top/timing/top_timing_eco.log 2>&1 \
	  || { tail -30 $(TOP_WORK)/logs/asap7/sav_top/timing/top_timing_eco.log; exit 1; }
	grep "top_timing_eco:" $(TOP_WORK)/logs/asap7/sav_top/timing/top_extraction.log $(TOP_WORK)/logs/asap7/sav_top/timing/top_timing_eco.log
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_TIMING_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_TIMING_RESULTS)/5_route.sdc
	$(TOP_FLOW) FLOW_VARIANT=timing do-6_final.sdc do-6_report
	$(TOP_FLOW) FLOW_VARIANT=timing do-gds

# Repair of the last hold misses and route markers on the swapped top, with
# every other net's wiring kept (flow variant 'repair', which sign-off reads)
TOP_REPAIR_RESULTS = $(TOP_WORK)/results/asap7/sav_top/repair

top-repair: top-timing
	$(STAGE) top-repair build/stamps/top-timing flow/top/top_repair.tcl flow/top/repair_reroute.txt \
	  flow/scripts/slew_twins.tcl flow/scripts/footprint_twins.tcl flow/top/top_timing_eco.tcl flow/top/clock_rails.tcl \
	  flow/top/clock_slew.tcl \
	  constraints/sav_top_func.sdc constraints/sav_top.sdc constraints/sav_top_margins.sdc -- \
	  $(MAKE) top-repair-run

.PHONY: top-repair top-repair-run
top-repair-run:
	rm -rf $(TOP_REPAIR_RESULTS) $(TOP_WORK)/logs/asap7/sav_top/repair $(TOP_WORK)/reports/asap7/sav_top/repair \
	  $(TOP_WORK)/objects/asap7/sav_top/repair
	mkdir -p $(TOP_REPAIR_RESULTS) $(TOP_WORK)/logs/asap7/sav_top/repair
	cp flow/top/top_repair.tcl $(TOP_REPAIR_RESULTS)/top_repair.tcl
	# A route stopped at a kept net (DRT-1231, DRT-0206) writes the net to
	# top_repair_reroute.txt, and a new session routes it again too (three
	# sessions at most)
	for session in 1 2 3; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_REPAIR_INPUT=$(TOP_TIMING_RESULTS) TOP_REPAIR_OUTPUT=$(TOP_REPAIR_RESULTS) \
	    TOP_REPAIR_MARKERS=$(TOP_WORK)/reports/asap7/sav_top/base/5_route_drc.rpt TOP_FUNC_SDC=constraints/sav_top_func.sdc \
	    TOP_REPAIR_REROUTE=$(CURDIR)/flow/top/repair_reroute.txt TOP_CLOCK_RAILS=$(CURDIR)/flow/top/clock_rails.tcl \
	  TOP_CLOCK_SLEW=$(CURDIR)/flow/top/clock_slew.tcl \
	    SLOW_LIB_FILES="$(call top_libs,SS,slow)" TYPICAL_LIB_FILES="$(call top_libs,TT,typical)" \
	    FAST_LIB_FILES="$(call top_libs,FF,fast)" FILL_CELLS="$(TOP_FILL_CELLS)" DONT_USE_CELLS="$(TOP_DONT_USE)" \
	    openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_REPAIR_RESULTS)/top_repair.tcl \
	    > $(TOP_WORK)/logs/asap7/sav_top/repair/top_repair_$$session.log 2>&1 && break; \
	  tail -30 $(TOP_WORK)/logs/asap7/sav_top/repair/top_repair_$$session.log; \
	  sed -n -e 's/^.*Pin \(.*\) does not have access point.*$$/pin \1/p' \
	    -e 's/^.*checkConnectivity break, net \(.*\)$$/net \1/p' \
	    $(TOP_WORK)/logs/asap7/sav_top/repair/top_repair_$$session.log > $(TOP_REPAIR_RESULTS)/top_repair_new.txt; \
	  cat $(TOP_REPAIR_RESULTS)/top_repair_new.txt; \
	  [ -s $(TOP_REPAIR_RESULTS)/top_repair_new.txt ] && [ $$session -lt 3 ] || exit 1; \
	  cat $(TOP_REPAIR_RESULTS)/top_repair_new.txt >> $(TOP_REPAIR_RESULTS)/top_repair_reroute.txt; \
	  echo "top-repair: session $$session stopped at a kept net, starting session $$((session + 1))"; \
	done
	grep -h "top_repair:" $(TOP_WORK)/logs/asap7/sav_top/repair/top_repair_*.log
	$(MAKE) top-slew-twins
	$(MAKE) top-setup-twins
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_REPAIR_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_REPAIR_RESULTS)/5_route.sdc
	$(TOP_FLOW) FLOW_VARIANT=repair do-6_final.sdc do-6_report
	$(TOP_FLOW) FLOW_VARIANT=repair do-gds

# Footprint twins for the cells that still drive a pin over 90% of the slew
# limit, on the repaired top's own extraction (flow/scripts/slew_twins.tcl):
# one session extracts, and the second swaps and writes the database.
.PHONY: top-slew-twins
TOP_SLEW_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLEW_DB=$(TOP_REPAIR_RESULTS)/6_1_fill.odb \
  SLEW_SPEF_FILE=$(TOP_REPAIR_RESULTS)/top_slew_twins.spef SLEW_SDC=constraints/sav_top_func.sdc \
  FOOTPRINT_TWINS=$(CURDIR)/flow/scripts/footprint_twins.tcl \
  SLOW_LIB_FILES="$(call top_libs,SS,slow)" TYPICAL_LIB_FILES="$(call top_libs,TT,typical)" \
  FAST_LIB_FILES="$(call top_libs,FF,fast)"
top-slew-twins:
	cp flow/scripts/slew_twins.tcl $(TOP_REPAIR_RESULTS)/top_slew_twins.tcl
	$(TOP_SLEW_ENV) openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_REPAIR_RESULTS)/top_slew_twins.tcl \
	  > $(TOP_WORK)/logs/asap7/sav_top/repair/top_slew_extraction.log 2>&1 \
	  || { tail -30 $(TOP_WORK)/logs/asap7/sav_top/repair/top_slew_extraction.log; exit 1; }
	$(TOP_SLEW_ENV) SLEW_SPEF=1 openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_REPAIR_RESULTS)/top_slew_twins.tcl \
	  > $(TOP_WORK)/logs/asap7/sav_top/repair/top_slew_twins.log 2>&1 \
	  || { tail -30 $(TOP_WORK)/logs/asap7/sav_top/repair/top_slew_twins.log; exit 1; }
	grep "slew_twins:" $(TOP_WORK)/logs/asap7/sav_top/repair/top_slew_extraction.log \
	  $(TOP_WORK)/logs/asap7/sav_top/repair/top_slew_twins.log

# Footprint twins for setup on the repaired top, after the slew twins: the
# timing stage's script (flow/top/top_timing_eco.tcl) with the flow's
# margins, on the parasitics of the slew step's extraction, which footprint
# swaps leave valid. The repair's repeaters and reroutes change the paths
# that the timing stage swapped for.
.PHONY: top-setup-twins
top-setup-twins:
	cp flow/top/top_timing_eco.tcl $(TOP_REPAIR_RESULTS)/top_setup_twins.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_ECO_INPUT=$(TOP_REPAIR_RESULTS) TOP_ECO_OUTPUT=$(TOP_REPAIR_RESULTS) \
	  TOP_ECO_SPEF=$(TOP_REPAIR_RESULTS)/top_slew_twins.spef \
	  TOP_FUNC_SDC=constraints/sav_top_func.sdc TOP_MARGIN_SDC=constraints/sav_top_margins.sdc \
	  FOOTPRINT_TWINS=$(CURDIR)/flow/scripts/footprint_twins.tcl TOP_CLOCK_RAILS=$(CURDIR)/flow/top/clock_rails.tcl \
	  TOP_CLOCK_SLEW=$(CURDIR)/flow/top/clock_slew.tcl \
	  SLOW_LIB_FILES="$(call top_libs,SS,slow)" TYPICAL_LIB_FILES="$(call top_libs,TT,typical)" \
	  FAST_LIB_FILES="$(call top_libs,FF,fast)" \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_REPAIR_RESULTS)/top_setup_twins.tcl \
	  > $(TOP_WORK)/logs/asap7/sav_top/repair/top_setup_twins.log 2>&1 \
	  || { tail -30 $(TOP_WORK)/logs/asap7/sav_top/repair/top_setup_twins.log; exit 1; }
	grep "top_timing_eco:" $(TOP_WORK)/logs/asap7/sav_top/repair/top_setup_twins.log
