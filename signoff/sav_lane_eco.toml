# Lane partition sign-off after the late change
include = "signoff/sav_lane.limits.toml"
design = "designs/sav_lane_eco.json"

# The ECO edits the routed lane, and eco_synth.v is the patched RTL
# synthesized alone, for the equivalence check.
[files]
synth = "build/eco/lane/eco_synth.v"
odb = "build/eco/lane/final.odb"
gds = "build/eco/lane/final.gds"

# Frozen lane
[frozen]
start = "build/lane_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the duplicate-address refusal is an ECO on the routed lane, which keeps its ports, pins and outline; its logic changes and some cells move, so logic and placement are not frozen"

# At least 95% of the frozen lane's 28,383 standard cells keep their place.
# They are the cells of lane run 4 with signal pins, without fill, decap,
# taps or macros, as the placement check counts placed_cells.
[[goal]]
figure = "frozen_cells_moved_pct"
value = "100.0 * (cells_moved + cells_removed) / 28383"
max = 5.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sav_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sav_lane_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"

# Port budgets, from the worst of the eight lane placements
# Most ports meet a relay register beside the lane and get 250 ps outside it.
# desc_ready runs back to the west strip and the events to the middle of the
# spine, so those paths leave more of the period outside the lane.
[[timing.port]]
name = ["desc_valid", "desc_data", "rbus_valid", "rbus_wr", "rbus_addr", "rbus_wdata", "age_valid", "age_bucket", "core_rst_n", "scan_in"]
input_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["vrd_valid", "vrd_data", "rbus_ack", "rbus_rdata", "age_done", "scan_out"]
output_ns = [0.0, 0.25]
load_ff = 5.0

[[timing.port]]
name = "desc_ready"
output_ns = [0.0, 0.75]
load_ff = 5.0

[[timing.port]]
name = "evt_ready"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["evt_valid", "evt_data"]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched in the layout, so the synthesized netlist has none"

# Power
[power]
workload = "test=workload"
