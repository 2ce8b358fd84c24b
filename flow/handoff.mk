# Hand-off views for chip integration

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_MAKEFILE := $(HANDOFF_ROOT)/flow/handoff.mk
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PLATFORM ?= /opt/orfs/flow/platforms/asap7

# Frozen lane, as the lane flow's timing ECO and its sign-off run leave it
HANDOFF_LANE_ODB ?= $(HANDOFF_ROOT)/build/lane_eco/6_final.odb
HANDOFF_LANE_GDS ?= $(HANDOFF_ROOT)/build/lane_eco/6_final.gds
HANDOFF_LANE_NETLIST ?= $(HANDOFF_ROOT)/build/lane_eco/6_final.v
HANDOFF_LANE_SPEF_DIR ?= $(HANDOFF_ROOT)/build/signoff_keep/sav_lane

# Lane after the late change
HANDOFF_LANE_ECO_ODB ?= $(HANDOFF_ROOT)/build/eco/lane/final.odb
HANDOFF_LANE_ECO_GDS ?= $(HANDOFF_ROOT)/build/eco/lane/final.gds
HANDOFF_LANE_ECO_NETLIST ?= $(HANDOFF_ROOT)/build/eco/lane/final.v
HANDOFF_LANE_ECO_SPEF_DIR ?= $(HANDOFF_ROOT)/build/signoff_keep/sav_lane_eco

# Frozen top, with the lane views that it was built on
HANDOFF_TOP_ODB ?= $(HANDOFF_ROOT)/build/flow_top/results/asap7/sav_top/repair/6_final.odb
HANDOFF_TOP_GDS ?= $(HANDOFF_ROOT)/build/flow_top/results/asap7/sav_top/repair/6_final.gds
HANDOFF_TOP_NETLIST ?= $(HANDOFF_ROOT)/build/flow_top/results/asap7/sav_top/repair/6_final.v
HANDOFF_TOP_SPEF_DIR ?= $(HANDOFF_ROOT)/build/signoff_keep/sav_top
HANDOFF_TOP_LANE_VIEWS ?= $(HANDOFF_ROOT)/build/flow_top/lane_views

# Top after the late change
# eco/top_eco.mk streams the frozen top again with the changed lane and
# leaves the top's own database, netlist and wiring as they are, so only
# the GDS and the lane models differ from the frozen top.
HANDOFF_TOP_ECO_GDS ?= $(HANDOFF_ROOT)/build/eco/top/final.gds
HANDOFF_TOP_ECO_LANE_VIEWS ?= $(HANDOFF_ROOT)/build/eco/lane_views

HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-views

.PHONY: handoff handoff-lane handoff-top handoff-lane-frozen handoff-lane-eco handoff-top-frozen handoff-top-eco

handoff: handoff-lane handoff-top

handoff-lane: handoff-lane-frozen handoff-lane-eco

handoff-top: handoff-top-frozen handoff-top-eco

handoff-lane-frozen:
	$(HANDOFF_MAKE) HANDOFF_LEVEL=sav_lane HANDOFF_VARIANT=frozen \
	  HANDOFF_ODB=$(HANDOFF_LANE_ODB) HANDOFF_GDS=$(HANDOFF_LANE_GDS) \
	  HANDOFF_NETLIST=$(HANDOFF_LANE_NETLIST) HANDOFF_SPEF_DIR=$(HANDOFF_LANE_SPEF_DIR)

handoff-lane-eco:
	$(HANDOFF_MAKE) HANDOFF_LEVEL=sav_lane HANDOFF_VARIANT=eco \
	  HANDOFF_ODB=$(HANDOFF_LANE_ECO_ODB) HANDOFF_GDS=$(HANDOFF_LANE_ECO_GDS) \
	  HANDOFF_NETLIST=$(HANDOFF_LANE_ECO_NETLIST) HANDOFF_SPEF_DIR=$(HANDOFF_LANE_ECO_SPEF_DIR)

handoff-top-frozen:
	$(HANDOFF_MAKE) HANDOFF_LEVEL=sav_top HANDOFF_VARIANT=frozen \
	  HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_GDS=$(HANDOFF_TOP_GDS) \
	  HANDOFF_NETLIST=$(HANDOFF_TOP_NETLIST) HANDOFF_SPEF_DIR=$(HANDOFF_TOP_SPEF_DIR) \
	  HANDOFF_LANE_VIEWS=$(HANDOFF_TOP_LANE_VIEWS)

handoff-top-eco:
	$(HANDOFF_MAKE) HANDOFF_LEVEL=sav_top HANDOFF_VARIANT=eco \
	  HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_GDS=$(HANDOFF_TOP_ECO_GDS) \
	  HANDOFF_NETLIST=$(HANDOFF_TOP_NETLIST) HANDOFF_SPEF_DIR=$(HANDOFF_TOP_SPEF_DIR) \
	  HANDOFF_LANE_VIEWS=$(HANDOFF_TOP_ECO_LANE_VIEWS)

# Views of one level and variant
# The targets above call this with the level's sources. Every view is a
# file target, so a rerun writes only what is older than its sources.
ifdef HANDOFF_LEVEL

HANDOFF_OUT := $(HANDOFF_DIR)/$(HANDOFF_LEVEL)/$(HANDOFF_VARIANT)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_BASE := $(HANDOFF_OUT)/$(HANDOFF_LEVEL)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef)
HANDOFF_CONSTRAINTS := $(HANDOFF_ROOT)/constraints/$(HANDOFF_LEVEL).sdc \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ROOT)/constraints/$(HANDOFF_LEVEL)_$(mode).sdc)
HANDOFF_MODEL_SDC := $(HANDOFF_ROOT)/scripts/handoff_$(patsubst sav_%,%,$(HANDOFF_LEVEL))_model.sdc

# The top is timed with the lane models that its layout was built on
ifeq ($(HANDOFF_LEVEL),sav_top)
HANDOFF_LANE_LIBS := $(foreach corner,slow typical fast,$(HANDOFF_LANE_VIEWS)/sav_lane_$(corner).lib)
HANDOFF_CONSTRAINTS += $(HANDOFF_ROOT)/constraints/sav_top_responses.sdc
endif
handoff_lane_lib = $(HANDOFF_LANE_VIEWS)/sav_lane_$(if $(filter SS,$1),slow,$(if $(filter TT,$1),typical,fast)).lib

HANDOFF_SOURCES := $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_LANE_LIBS)
HANDOFF_VIEWS := $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef $(HANDOFF_BASE).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib $(HANDOFF_BASE)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE)_$(mode).sdc)

HANDOFF_SESSION = HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_ODB=$(HANDOFF_ODB) PLATFORM_DIR=$(HANDOFF_PLATFORM)
HANDOFF_OPENROAD = openroad -threads $(HANDOFF_THREADS) -no_splash -exit

.PHONY: handoff-views handoff-sources

handoff-views: handoff-sources $(HANDOFF_VIEWS) $(HANDOFF_OUT)/sources.txt
	@echo "handoff: $(HANDOFF_LEVEL) $(HANDOFF_VARIANT) views in $(HANDOFF_OUT)"

# Stop on a missing source
# A file with no rule would stop make with its own terse message, and a
# view must never be left out for want of a source.
handoff-sources: $(HANDOFF_SOURCES)
	@echo "handoff: $(HANDOFF_LEVEL) $(HANDOFF_VARIANT), every source found"

$(HANDOFF_SOURCES):
	@echo "handoff: $(HANDOFF_LEVEL) $(HANDOFF_VARIANT) needs $@, which is missing" >&2
	@exit 1

# Record what the views were made from
$(HANDOFF_OUT)/sources.txt: $(HANDOFF_SOURCES) | $(HANDOFF_OUT)
	cd $(HANDOFF_ROOT) && git rev-parse HEAD > $@.tmp
	md5sum $(HANDOFF_SOURCES) >> $@.tmp
	mv $@.tmp $@

$(HANDOFF_OUT):
	mkdir -p $@

# Copy layout, netlist and parasitics
$(HANDOFF_BASE).gds: $(HANDOFF_GDS) | $(HANDOFF_OUT)
	cp $< $@

$(HANDOFF_BASE).v: $(HANDOFF_NETLIST) | $(HANDOFF_OUT)
	cp $< $@

$(HANDOFF_BASE)_%.spef: $(HANDOFF_SPEF_DIR)/%.spef | $(HANDOFF_OUT)
	cp $< $@

# Write the abstract
$(HANDOFF_BASE).lef: $(HANDOFF_ODB) $(HANDOFF_ROOT)/scripts/handoff_lef.tcl | $(HANDOFF_OUT)
	@echo "handoff: $(notdir $@)"
	$(HANDOFF_SESSION) HANDOFF_OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_lef.tcl > $(basename $@)_lef.log 2>&1 \
	  || { tail -20 $(basename $@)_lef.log; exit 1; }

# Write one timing model for each corner, each in its own session
$(HANDOFF_BASE)_%.lib: $(HANDOFF_ODB) $(HANDOFF_SPEF_DIR)/%.spef $(HANDOFF_MODEL_SDC) $(HANDOFF_LANE_LIBS) \
    $(HANDOFF_ROOT)/scripts/handoff_liberty.tcl | $(HANDOFF_OUT)
	@echo "handoff: $(notdir $@)"
	$(HANDOFF_SESSION) HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef \
	  HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) $(if $(HANDOFF_LANE_LIBS),HANDOFF_LANE_LIB=$(call handoff_lane_lib,$*)) HANDOFF_OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_liberty.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }

# Write one self-contained SDC for each mode
# The port budgets count from the register nearest the mean clock arrival,
# which is found at the slow corner with the sign-off parasitics.
$(HANDOFF_BASE)_%.sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF_DIR)/SS.spef $(HANDOFF_CONSTRAINTS) $(HANDOFF_LANE_LIBS) \
    $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl | $(HANDOFF_OUT)
	@echo "handoff: $(notdir $@)"
	$(HANDOFF_SESSION) HANDOFF_MODE=$* HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/SS.spef \
	  $(if $(HANDOFF_LANE_LIBS),HANDOFF_LANE_LIB=$(call handoff_lane_lib,SS)) HANDOFF_OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl > $(basename $@)_sdc.log 2>&1 \
	  || { tail -20 $(basename $@)_sdc.log; exit 1; }

endif
