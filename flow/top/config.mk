# Penang-SAV top level

export TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
export LANE_VIEWS = $(PROJECT_DIR)/build/flow_top/lane_views

export DESIGN_NAME = sav_top
export DESIGN_NICKNAME = sav_top
export PLATFORM = asap7

# Design sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                       $(PROJECT_DIR)/rtl/common/sav_sync.sv \
                       $(PROJECT_DIR)/rtl/common/sav_reset_sync.sv
# The flow's constraints leave scan_en free, so that shift paths are repaired too
export SDC_FILE = $(PROJECT_DIR)/constraints/sav_top_flow.sdc
export TOP_SDC = $(SDC_FILE)

# Lane abstract
export ADDITIONAL_LEFS = $(LANE_VIEWS)/sav_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/sav_lane_slow.lib
export ADDITIONAL_GDS = $(LANE_VIEWS)/sav_lane.gds

# Corners: synthesis at the slow corner, placement at slow and fast
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/sav_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/sav_lane_fast.lib

# Synthesis
export SYNTH_HIERARCHICAL = 0

# Floorplan, derived from the lane outline
export DIE_AREA = $(shell tclsh $(TOP_DIR)/die_area.tcl $(LANE_VIEWS)/sav_lane.lef die)
export CORE_AREA = $(shell tclsh $(TOP_DIR)/die_area.tcl $(LANE_VIEWS)/sav_lane.lef core)
export FOOTPRINT_TCL = $(TOP_DIR)/pin_place.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/lane_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/top_post_pdn.tcl

# Scan flops replace the flops once the floorplan stands
export POST_FLOORPLAN_TCL = $(TOP_DIR)/top_post_floorplan.tcl

# Placement
export PLACE_DENSITY = 0.45

# Let legalization move a cell up to about 100 um. Long-wire buffers that the
# resizer drops over a lane must reach the nearest free row in a strip or gap.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/top_pre_gpl.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/top_post_gpl.tcl
export PRE_RESIZE_TCL = $(TOP_DIR)/top_pre_resize.tcl

# Timing repair
# Setup is repaired to 10 ps over the limit: flat timing of the routed
# levels differs from the top's own view of the lanes by a few ps. The
# repair after global routing works on the router's estimates; the timing
# ECO (make top-timing) then swaps cells on the routed top's extraction.
export SETUP_SLACK_MARGIN = 10
# Hold is repaired to 25 ps at FF: with 15 ps, top run 11's repair after
# global routing left every input above it, and sign-off, on the routed
# top's extraction, read -2.7 ps at desc_data[2535] (-3.8 ps on the lane
# views of lane run 7 as make builds it) and -2.0 ps at a scan input, a
# difference of 17 to 19 ps.
export HOLD_SLACK_MARGIN = 25
# Repair slew to 20% under the 320 ps limit, because extraction after
# routing gives longer wires than the estimate that the repair sees; the
# lane's sign-off run found 56 pins over the limit with no margin.
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 100

# Clock tree
# Port budgets follow the built tree, so timing is repaired only after the
# SDC has been read again in the post-CTS hook.
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder makes only the leaf trees under the core clock's taps and
# the reg_clk tree: the pre-CTS hook builds the distribution to the taps
# (top_pre_cts.tcl, clock_distribution.tcl) and names their nets in
# -clk_nets. Its own tree spread the registers over 704 to 811 ps on the
# placement of commit e66f062, and the distribution over 769 to 793 ps
# (runs/top_clock.rst). LVT buffers, because RVT ones put the taps about
# 130 ps later.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware -buf_list BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_DIR)/top_pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/top_post_cts.tcl

# Routing: signals up to M7, power on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The flow repairs slew and timing after the global route, with its
# parasitics. Top run 10 skipped that repair, and its sign-off run found 276
# pins over the slew limit; the global route of a trial with the repair
# found 298 and fixed them (runs/top_clock.rst). The incremental route after
# it once stopped with GRT-0232 (commit fb43e23), before the lane left M6
# open above it; the trial's did not.

# Let the global route end with overflow and leave it to the detailed
# router. In the top's fifth run (commit d495efd) the overflow fell from
# 4,771 gcells at the fifth extra pass to 716 at the fifteenth, and the
# route then stopped after thirty (GRT-0116); 580 of those 716 gcells have
# no track at all in the net's direction: a lane (M2 to M6 blocked) or the
# monitor keep-out (M1 to M7). The overflow at the end is in the route's log.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/top_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/top_post_grt.tcl

# Stop detailed routing after 20 passes, where the lane's run had left its
# last 4 markers by pass 5 and spent 59 more passes on them. Leftover
# markers are in the route report and sign-off's drc.
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/power_layer_rc.tcl

# Run
# The stage reports cost minutes at this size; sign-off gives the figures.
export SKIP_REPORT_METRICS = 1
export OR_SEED = 1
