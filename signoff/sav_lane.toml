# Lane partition sign-off
include = "signoff/sav_lane.limits.toml"
design = "designs/sav_lane.json"

[files]
synth = "build/flow/results/asap7/sav_lane/base/1_2_yosys.v"
odb = "build/lane_eco/6_final.odb"
gds = "build/lane_eco/6_final.gds"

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
