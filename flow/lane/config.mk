# Lane partition flow settings

LANE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LANE_SCRIPTS := $(LANE_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = sav_lane
export DESIGN_NICKNAME = sav_lane

# Sources
export VERILOG_FILES = $(LANE_ROOT)/rtl/lane/sav_lane_pkg.sv \
  $(filter-out %/sav_lane_pkg.sv,$(sort $(wildcard $(LANE_ROOT)/rtl/lane/*.sv))) \
  $(sort $(wildcard $(LANE_ROOT)/rtl/common/*.sv))
export SDC_FILE = $(LANE_ROOT)/constraints/sav_lane.sdc
export LANE_SDC = $(SDC_FILE)

# SRAM macro views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners and threshold voltages
# The first Vt listed gives the flops, ties and taps. SLVT is kept out
# until timing needs it, because the lane may hold at most 25% SLVT cells.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1120
# ABC runs its speed script. On this lane the area script gave 18% more
# cells and 270 ps less slack before placement.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# Three 42 um macros stand in each column, so the core is 126 um of macros
# plus the south band for the port registers. With 28 classifier rules the
# synthesized cells take about 3,450 um2 by their LEF sizes, scan flops add
# about 370 um2 and taps about 60 um2. With 4,916 um2 of macros the core
# holds about 8,800 um2, and 53% needs about 16,600 um2. The lane is
# 103.248 um wide (1,912 sites) and 162 um high, a multiple of both the
# 0.27 um row and the 0.048 um M4 pitch, so that macros flush with the
# north edge have their pins on track. That gives 16,615 um2 of core and
# keeps the die near 1.3:1. The core starts 1.08 um (four rows) above the
# south edge to keep the rails clear of the pins.
export DIE_AREA = 0 0 103.248 162
export CORE_AREA = 0 1.08 103.248 162
export FOOTPRINT_TCL = $(LANE_SCRIPTS)/lane_pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_SCRIPTS)/lane_floorplan.tcl
export POST_FLOORPLAN_TCL = $(LANE_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(LANE_SCRIPTS)/lane_pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Scan chains are stitched by location once the flops have places, then
# the constraint, macro and supply checks run.
export POST_GLOBAL_PLACE_TCL = $(LANE_SCRIPTS)/lane_post_gpl.tcl
# Scan output ports get their own buffers before the placement repair
export PRE_RESIZE_TCL = $(LANE_SCRIPTS)/lane_pre_resize.tcl

# Timing repair
# A setup margin of 15 ps, and 25 ps more on the clock gates' enables in
# the repair after the tree (flow/scripts/lane_post_cts.tcl). Lane run 3,
# with 15 ps, reached +15.3 ps after the tree and +8.0 ps at global route
# (estimates), and its sign-off run read -10.6 ps at a clock gate's enable.
# Two tries of lane run 4 with 35 ps for all endpoints after the tree reached
# +36.0 ps there, but the repair sped up the meta SRAM's address and write
# data, and at global route hold read up to -26 ps at 185 endpoints (at FF
# with global-route parasitics, 72 of the 85 worst were the meta SRAM's
# pins); the global route's hold repair then
# legalized after every few buffers (about 200 in 40 minutes) and both tries
# were stopped (runs/lane_route.rst).
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 12
# Repair slew to 20% under the 320 ps limit: extraction after routing gives
# longer wires than the estimate, and that run found 56 pins over the limit.
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 100

# Clock tree
# Port budgets follow the built tree, so timing is repaired only after the
# SDC has been read again in the post-CTS hook.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LANE_SCRIPTS)/lane_pre_cts.tcl
export POST_CTS_TCL = $(LANE_SCRIPTS)/lane_post_cts.tcl

# Routing
# Signals on M2 to M5. M6 carries only the supply straps, so that the
# top can route across the lane on M6 between them: with M6 used for
# signals the lane's abstract blocked it whole, above a lane the top had
# only M7, and the top's incremental global route failed (GRT-0232).
# The lane's first run used 3.8% of M6 and 18% of M4.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# No repair at global route. In three tries of lane run 4 the global route
# found hold under 0 at 185 to 477 endpoints, most at the meta SRAM's
# address and write data (-26 to -30 ps against +12 ps after the tree with
# the placement's estimate), and its hold repair legalized the lane after
# every few buffers: about 200 buffers in 40 minutes. Hold and setup left
# after routing are mended by an ECO on the routed lane, with extracted
# parasitics; lane run 3's global-route repair had taken about 8 minutes.
export SKIP_INCREMENTAL_REPAIR = 1

# Stop detailed routing after 20 passes; the first run left its last 4
# markers at pass 5 and spent 59 more passes on them.
export DETAILED_ROUTE_END_ITERATION = 20

# Run
export OR_SEED = 1
export NUM_CORES = 8
