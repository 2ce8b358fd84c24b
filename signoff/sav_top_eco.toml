# Top level sign-off after the late change
include = "signoff/sav_top.limits.toml"
design = "designs/sav_top_eco.json"

[files]
synth = "build/flow_top/results/asap7/sav_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/sav_top/base/6_final.odb"
gds = "build/eco/top/final.gds"

# The top itself is not changed: only the lanes inside it are
[frozen]
start = "build/flow_top/results/asap7/sav_top/base/6_final.odb"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the duplicate-address refusal changes the lane partition only; the top's netlist, placement and routing are those of its frozen database, and its GDS takes the lane's ECO layout"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sav_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sav_top_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "sav_lane"
lef = "build/eco/lane_views/sav_lane.lef"
gds = "build/eco/lane_views/sav_lane.gds"
lib = { slow = "build/eco/lane_views/sav_lane_slow.lib", typical = "build/eco/lane_views/sav_lane_typical.lib", fast = "build/eco/lane_views/sav_lane_fast.lib" }

# Clock, reset and scan pins in the functional mode
[[timing.port]]
name = ["core_clk", "reg_clk", "core_rst_n", "reg_rst_n", "scan_en", "scan_in", "scan_out"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan chains in the shift mode, 40% of the shift clock each way
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Other pins in the shift mode keep the tightest functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0, "g_lane*.u_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched in the layout, so the synthesized netlist has none; the stitching also drives the lanes' scan_in pins, which the RTL ties to 0 and which no lane reads while scan_en is 0"

# Register port, reg_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "four-phase request from the host, taken into core_clk by a two-stage sav_sync"

[[crossing]]
scheme = "qualified"
from = ["reg_wr", "reg_addr", "reg_wdata"]
reason = "the host holds them until reg_ack, and the core copies them in the cycle that it sees the synchronized request"

# Register port, core_clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ack"]
reason = "four-phase acknowledge, taken into reg_clk by a two-stage sav_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
reason = "the core holds its read data while the acknowledge is high, and reg_clk captures it as the synchronized acknowledge rises"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through sav_reset_sync in its own domain"

# The reset synchronizers are not scanned, so in shift mode they only hold the chains' flops out of reset.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are in no chain, and both resets are held inactive while the chains shift"

# Power
[power]
workload = "test=workload"

# Bump feed points, one on each M9 strap under a bump pad, as written by scripts/bump_sources.tcl
# from the top's power grid. Write them again after a change of the die or the strap pitch.
sources.VDD = [
  ["M9", 30.080, 25.000], ["M9", 70.080, 25.000], ["M9", 130.080, 25.000], ["M9", 170.080, 25.000],
  ["M9", 230.080, 25.000], ["M9", 270.080, 25.000], ["M9", 330.080, 25.000], ["M9", 370.080, 25.000],
  ["M9", 430.080, 25.000], ["M9", 470.080, 25.000], ["M9", 530.080, 25.000], ["M9", 30.080, 75.000],
  ["M9", 70.080, 75.000], ["M9", 130.080, 75.000], ["M9", 170.080, 75.000], ["M9", 230.080, 75.000],
  ["M9", 270.080, 75.000], ["M9", 330.080, 75.000], ["M9", 370.080, 75.000], ["M9", 430.080, 75.000],
  ["M9", 470.080, 75.000], ["M9", 530.080, 75.000], ["M9", 30.080, 125.000], ["M9", 70.080, 125.000],
  ["M9", 130.080, 125.000], ["M9", 170.080, 125.000], ["M9", 230.080, 125.000], ["M9", 270.080, 125.000],
  ["M9", 330.080, 125.000], ["M9", 370.080, 125.000], ["M9", 430.080, 125.000], ["M9", 470.080, 125.000],
  ["M9", 530.080, 125.000], ["M9", 30.080, 175.000], ["M9", 70.080, 175.000], ["M9", 130.080, 175.000],
  ["M9", 170.080, 175.000], ["M9", 230.080, 175.000], ["M9", 270.080, 175.000], ["M9", 330.080, 175.000],
  ["M9", 370.080, 175.000], ["M9", 430.080, 175.000], ["M9", 470.080, 175.000], ["M9", 530.080, 175.000],
  ["M9", 30.080, 225.000], ["M9", 70.080, 225.000], ["M9", 130.080, 225.000], ["M9", 170.080, 225.000],
  ["M9", 230.080, 225.000], ["M9", 270.080, 225.000], ["M9", 330.080, 225.000], ["M9", 370.080, 225.000],
  ["M9", 430.080, 225.000], ["M9", 470.080, 225.000], ["M9", 530.080, 225.000], ["M9", 30.080, 275.000],
  ["M9", 70.080, 275.000], ["M9", 130.080, 275.000], ["M9", 170.080, 275.000], ["M9", 230.080, 275.000],
  ["M9", 270.080, 275.000], ["M9", 330.080, 275.000], ["M9", 370.080, 275.000], ["M9", 430.080, 275.000],
  ["M9", 470.080, 275.000], ["M9", 530.080, 275.000], ["M9", 30.080, 325.000], ["M9", 70.080, 325.000],
  ["M9", 130.080, 325.000], ["M9", 170.080, 325.000], ["M9", 230.080, 325.000], ["M9", 270.080, 325.000],
  ["M9", 330.080, 325.000], ["M9", 370.080, 325.000], ["M9", 430.080, 325.000], ["M9", 470.080, 325.000],
  ["M9", 530.080, 325.000], ["M9", 30.080, 375.000], ["M9", 70.080, 375.000], ["M9", 130.080, 375.000],
  ["M9", 170.080, 375.000], ["M9", 230.080, 375.000], ["M9", 270.080, 375.000], ["M9", 330.080, 375.000],
  ["M9", 370.080, 375.000], ["M9", 430.080, 375.000], ["M9", 470.080, 375.000], ["M9", 530.080, 375.000],
]
sources.VSS = [
  ["M9", 46.080, 50.000], ["M9", 106.080, 50.000], ["M9", 146.080, 50.000], ["M9", 206.080, 50.000],
  ["M9", 246.080, 50.000], ["M9", 306.080, 50.000], ["M9", 346.080, 50.000], ["M9", 406.080, 50.000],
  ["M9", 446.080, 50.000], ["M9", 506.080, 50.000], ["M9", 46.080, 100.000], ["M9", 106.080, 100.000],
  ["M9", 146.080, 100.000], ["M9", 206.080, 100.000], ["M9", 246.080, 100.000], ["M9", 306.080, 100.000],
  ["M9", 346.080, 100.000], ["M9", 406.080, 100.000], ["M9", 446.080, 100.000], ["M9", 506.080, 100.000],
  ["M9", 46.080, 150.000], ["M9", 106.080, 150.000], ["M9", 146.080, 150.000], ["M9", 206.080, 150.000],
  ["M9", 246.080, 150.000], ["M9", 306.080, 150.000], ["M9", 346.080, 150.000], ["M9", 406.080, 150.000],
  ["M9", 446.080, 150.000], ["M9", 506.080, 150.000], ["M9", 46.080, 200.000], ["M9", 106.080, 200.000],
  ["M9", 146.080, 200.000], ["M9", 206.080, 200.000], ["M9", 246.080, 200.000], ["M9", 306.080, 200.000],
  ["M9", 346.080, 200.000], ["M9", 406.080, 200.000], ["M9", 446.080, 200.000], ["M9", 506.080, 200.000],
  ["M9", 46.080, 250.000], ["M9", 106.080, 250.000], ["M9", 146.080, 250.000], ["M9", 206.080, 250.000],
  ["M9", 246.080, 250.000], ["M9", 306.080, 250.000], ["M9", 346.080, 250.000], ["M9", 406.080, 250.000],
  ["M9", 446.080, 250.000], ["M9", 506.080, 250.000], ["M9", 46.080, 300.000], ["M9", 106.080, 300.000],
  ["M9", 146.080, 300.000], ["M9", 206.080, 300.000], ["M9", 246.080, 300.000], ["M9", 306.080, 300.000],
  ["M9", 346.080, 300.000], ["M9", 406.080, 300.000], ["M9", 446.080, 300.000], ["M9", 506.080, 300.000],
  ["M9", 46.080, 350.000], ["M9", 106.080, 350.000], ["M9", 146.080, 350.000], ["M9", 206.080, 350.000],
  ["M9", 246.080, 350.000], ["M9", 306.080, 350.000], ["M9", 346.080, 350.000], ["M9", 406.080, 350.000],
  ["M9", 446.080, 350.000], ["M9", 506.080, 350.000], ["M9", 46.080, 400.000], ["M9", 106.080, 400.000],
  ["M9", 146.080, 400.000], ["M9", 206.080, 400.000], ["M9", 246.080, 400.000], ["M9", 306.080, 400.000],
  ["M9", 346.080, 400.000], ["M9", 406.080, 400.000], ["M9", 446.080, 400.000], ["M9", 506.080, 400.000],
]
