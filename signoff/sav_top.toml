# Top level sign-off
include = "signoff/sav_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow_top/results/asap7/sav_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/sav_top/base/6_final.odb"
gds = "build/flow_top/results/asap7/sav_top/base/6_final.gds"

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
lef = "build/flow_top/lane_views/sav_lane.lef"
gds = "build/flow_top/lane_views/sav_lane.gds"
lib = { slow = "build/flow_top/lane_views/sav_lane_slow.lib", typical = "build/flow_top/lane_views/sav_lane_typical.lib", fast = "build/flow_top/lane_views/sav_lane_fast.lib" }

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
to = ["u_reg_core.u_request_sync.meta"]
reason = "four-phase request from the host, taken into core_clk by a two-stage sav_sync; on reg_clk, whose SDC times it, reg_req is synchronous"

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

# Bump feed points, every 2 um along each M9 strap under a bump pad, as written by scripts/bump_sources.tcl
# from the top's power grid. Write them again after a change of the die or the strap pitch.
sources.VDD = [
  ["M9", 30.080, 17.000], ["M9", 30.080, 19.000], ["M9", 30.080, 21.000], ["M9", 30.080, 23.000],
  ["M9", 30.080, 25.000], ["M9", 30.080, 27.000], ["M9", 30.080, 29.000], ["M9", 30.080, 31.000],
  ["M9", 30.080, 33.000], ["M9", 70.080, 17.000], ["M9", 70.080, 19.000], ["M9", 70.080, 21.000],
  ["M9", 70.080, 23.000], ["M9", 70.080, 25.000], ["M9", 70.080, 27.000], ["M9", 70.080, 29.000],
  ["M9", 70.080, 31.000], ["M9", 70.080, 33.000], ["M9", 130.080, 17.000], ["M9", 130.080, 19.000],
  ["M9", 130.080, 21.000], ["M9", 130.080, 23.000], ["M9", 130.080, 25.000], ["M9", 130.080, 27.000],
  ["M9", 130.080, 29.000], ["M9", 130.080, 31.000], ["M9", 130.080, 33.000], ["M9", 170.080, 17.000],
  ["M9", 170.080, 19.000], ["M9", 170.080, 21.000], ["M9", 170.080, 23.000], ["M9", 170.080, 25.000],
  ["M9", 170.080, 27.000], ["M9", 170.080, 29.000], ["M9", 170.080, 31.000], ["M9", 170.080, 33.000],
  ["M9", 230.080, 17.000], ["M9", 230.080, 19.000], ["M9", 230.080, 21.000], ["M9", 230.080, 23.000],
  ["M9", 230.080, 25.000], ["M9", 230.080, 27.000], ["M9", 230.080, 29.000], ["M9", 230.080, 31.000],
  ["M9", 230.080, 33.000], ["M9", 270.080, 17.000], ["M9", 270.080, 19.000], ["M9", 270.080, 21.000],
  ["M9", 270.080, 23.000], ["M9", 270.080, 25.000], ["M9", 270.080, 27.000], ["M9", 270.080, 29.000],
  ["M9", 270.080, 31.000], ["M9", 270.080, 33.000], ["M9", 330.080, 17.000], ["M9", 330.080, 19.000],
  ["M9", 330.080, 21.000], ["M9", 330.080, 23.000], ["M9", 330.080, 25.000], ["M9", 330.080, 27.000],
  ["M9", 330.080, 29.000], ["M9", 330.080, 31.000], ["M9", 330.080, 33.000], ["M9", 370.080, 17.000],
  ["M9", 370.080, 19.000], ["M9", 370.080, 21.000], ["M9", 370.080, 23.000], ["M9", 370.080, 25.000],
  ["M9", 370.080, 27.000], ["M9", 370.080, 29.000], ["M9", 370.080, 31.000], ["M9", 370.080, 33.000],
  ["M9", 430.080, 17.000], ["M9", 430.080, 19.000], ["M9", 430.080, 21.000], ["M9", 430.080, 23.000],
  ["M9", 430.080, 25.000], ["M9", 430.080, 27.000], ["M9", 430.080, 29.000], ["M9", 430.080, 31.000],
  ["M9", 430.080, 33.000], ["M9", 470.080, 17.000], ["M9", 470.080, 19.000], ["M9", 470.080, 21.000],
  ["M9", 470.080, 23.000], ["M9", 470.080, 25.000], ["M9", 470.080, 27.000], ["M9", 470.080, 29.000],
  ["M9", 470.080, 31.000], ["M9", 470.080, 33.000], ["M9", 530.080, 17.000], ["M9", 530.080, 19.000],
  ["M9", 530.080, 21.000], ["M9", 530.080, 23.000], ["M9", 530.080, 25.000], ["M9", 530.080, 27.000],
  ["M9", 530.080, 29.000], ["M9", 530.080, 31.000], ["M9", 530.080, 33.000], ["M9", 30.080, 67.000],
  ["M9", 30.080, 69.000], ["M9", 30.080, 71.000], ["M9", 30.080, 73.000], ["M9", 30.080, 75.000],
  ["M9", 30.080, 77.000], ["M9", 30.080, 79.000], ["M9", 30.080, 81.000], ["M9", 30.080, 83.000],
  ["M9", 70.080, 67.000], ["M9", 70.080, 69.000], ["M9", 70.080, 71.000], ["M9", 70.080, 73.000],
  ["M9", 70.080, 75.000], ["M9", 70.080, 77.000], ["M9", 70.080, 79.000], ["M9", 70.080, 81.000],
  ["M9", 70.080, 83.000], ["M9", 130.080, 67.000], ["M9", 130.080, 69.000], ["M9", 130.080, 71.000],
  ["M9", 130.080, 73.000], ["M9", 130.080, 75.000], ["M9", 130.080, 77.000], ["M9", 130.080, 79.000],
  ["M9", 130.080, 81.000], ["M9", 130.080, 83.000], ["M9", 170.080, 67.000], ["M9", 170.080, 69.000],
  ["M9", 170.080, 71.000], ["M9", 170.080, 73.000], ["M9", 170.080, 75.000], ["M9", 170.080, 77.000],
  ["M9", 170.080, 79.000], ["M9", 170.080, 81.000], ["M9", 170.080, 83.000], ["M9", 230.080, 67.000],
  ["M9", 230.080, 69.000], ["M9", 230.080, 71.000], ["M9", 230.080, 73.000], ["M9", 230.080, 75.000],
  ["M9", 230.080, 77.000], ["M9", 230.080, 79.000], ["M9", 230.080, 81.000], ["M9", 230.080, 83.000],
  ["M9", 270.080, 67.000], ["M9", 270.080, 69.000], ["M9", 270.080, 71.000], ["M9", 270.080, 73.000],
  ["M9", 270.080, 75.000], ["M9", 270.080, 77.000], ["M9", 270.080, 79.000], ["M9", 270.080, 81.000],
  ["M9", 270.080, 83.000], ["M9", 330.080, 67.000], ["M9", 330.080, 69.000], ["M9", 330.080, 71.000],
  ["M9", 330.080, 73.000], ["M9", 330.080, 75.000], ["M9", 330.080, 77.000], ["M9", 330.080, 79.000],
  ["M9", 330.080, 81.000], ["M9", 330.080, 83.000], ["M9", 370.080, 67.000], ["M9", 370.080, 69.000],
  ["M9", 370.080, 71.000], ["M9", 370.080, 73.000], ["M9", 370.080, 75.000], ["M9", 370.080, 77.000],
  ["M9", 370.080, 79.000], ["M9", 370.080, 81.000], ["M9", 370.080, 83.000], ["M9", 430.080, 67.000],
  ["M9", 430.080, 69.000], ["M9", 430.080, 71.000], ["M9", 430.080, 73.000], ["M9", 430.080, 75.000],
  ["M9", 430.080, 77.000], ["M9", 430.080, 79.000], ["M9", 430.080, 81.000], ["M9", 430.080, 83.000],
  ["M9", 470.080, 67.000], ["M9", 470.080, 69.000], ["M9", 470.080, 71.000], ["M9", 470.080, 73.000],
  ["M9", 470.080, 75.000], ["M9", 470.080, 77.000], ["M9", 470.080, 79.000], ["M9", 470.080, 81.000],
  ["M9", 470.080, 83.000], ["M9", 530.080, 67.000], ["M9", 530.080, 69.000], ["M9", 530.080, 71.000],
  ["M9", 530.080, 73.000], ["M9", 530.080, 75.000], ["M9", 530.080, 77.000], ["M9", 530.080, 79.000],
  ["M9", 530.080, 81.000], ["M9", 530.080, 83.000], ["M9", 30.080, 117.000], ["M9", 30.080, 119.000],
  ["M9", 30.080, 121.000], ["M9", 30.080, 123.000], ["M9", 30.080, 125.000], ["M9", 30.080, 127.000],
  ["M9", 30.080, 129.000], ["M9", 30.080, 131.000], ["M9", 30.080, 133.000], ["M9", 70.080, 117.000],
  ["M9", 70.080, 119.000], ["M9", 70.080, 121.000], ["M9", 70.080, 123.000], ["M9", 70.080, 125.000],
  ["M9", 70.080, 127.000], ["M9", 70.080, 129.000], ["M9", 70.080, 131.000], ["M9", 70.080, 133.000],
  ["M9", 130.080, 117.000], ["M9", 130.080, 119.000], ["M9", 130.080, 121.000], ["M9", 130.080, 123.000],
  ["M9", 130.080, 125.000], ["M9", 130.080, 127.000], ["M9", 130.080, 129.000], ["M9", 130.080, 131.000],
  ["M9", 130.080, 133.000], ["M9", 170.080, 117.000], ["M9", 170.080, 119.000], ["M9", 170.080, 121.000],
  ["M9", 170.080, 123.000], ["M9", 170.080, 125.000], ["M9", 170.080, 127.000], ["M9", 170.080, 129.000],
  ["M9", 170.080, 131.000], ["M9", 170.080, 133.000], ["M9", 230.080, 117.000], ["M9", 230.080, 119.000],
  ["M9", 230.080, 121.000], ["M9", 230.080, 123.000], ["M9", 230.080, 125.000], ["M9", 230.080, 127.000],
  ["M9", 230.080, 129.000], ["M9", 230.080, 131.000], ["M9", 230.080, 133.000], ["M9", 270.080, 117.000],
  ["M9", 270.080, 119.000], ["M9", 270.080, 121.000], ["M9", 270.080, 123.000], ["M9", 270.080, 125.000],
  ["M9", 270.080, 127.000], ["M9", 270.080, 129.000], ["M9", 270.080, 131.000], ["M9", 270.080, 133.000],
  ["M9", 330.080, 117.000], ["M9", 330.080, 119.000], ["M9", 330.080, 121.000], ["M9", 330.080, 123.000],
  ["M9", 330.080, 125.000], ["M9", 330.080, 127.000], ["M9", 330.080, 129.000], ["M9", 330.080, 131.000],
  ["M9", 330.080, 133.000], ["M9", 370.080, 117.000], ["M9", 370.080, 119.000], ["M9", 370.080, 121.000],
  ["M9", 370.080, 123.000], ["M9", 370.080, 125.000], ["M9", 370.080, 127.000], ["M9", 370.080, 129.000],
  ["M9", 370.080, 131.000], ["M9", 370.080, 133.000], ["M9", 430.080, 117.000], ["M9", 430.080, 119.000],
  ["M9", 430.080, 121.000], ["M9", 430.080, 123.000], ["M9", 430.080, 125.000], ["M9", 430.080, 127.000],
  ["M9", 430.080, 129.000], ["M9", 430.080, 131.000], ["M9", 430.080, 133.000], ["M9", 470.080, 117.000],
  ["M9", 470.080, 119.000], ["M9", 470.080, 121.000], ["M9", 470.080, 123.000], ["M9", 470.080, 125.000],
  ["M9", 470.080, 127.000], ["M9", 470.080, 129.000], ["M9", 470.080, 131.000], ["M9", 470.080, 133.000],
  ["M9", 530.080, 117.000], ["M9", 530.080, 119.000], ["M9", 530.080, 121.000], ["M9", 530.080, 123.000],
  ["M9", 530.080, 125.000], ["M9", 530.080, 127.000], ["M9", 530.080, 129.000], ["M9", 530.080, 131.000],
  ["M9", 530.080, 133.000], ["M9", 30.080, 167.000], ["M9", 30.080, 169.000], ["M9", 30.080, 171.000],
  ["M9", 30.080, 173.000], ["M9", 30.080, 175.000], ["M9", 30.080, 177.000], ["M9", 30.080, 179.000],
  ["M9", 30.080, 181.000], ["M9", 30.080, 183.000], ["M9", 70.080, 167.000], ["M9", 70.080, 169.000],
  ["M9", 70.080, 171.000], ["M9", 70.080, 173.000], ["M9", 70.080, 175.000], ["M9", 70.080, 177.000],
  ["M9", 70.080, 179.000], ["M9", 70.080, 181.000], ["M9", 70.080, 183.000], ["M9", 130.080, 167.000],
  ["M9", 130.080, 169.000], ["M9", 130.080, 171.000], ["M9", 130.080, 173.000], ["M9", 130.080, 175.000],
  ["M9", 130.080, 177.000], ["M9", 130.080, 179.000], ["M9", 130.080, 181.000], ["M9", 130.080, 183.000],
  ["M9", 170.080, 167.000], ["M9", 170.080, 169.000], ["M9", 170.080, 171.000], ["M9", 170.080, 173.000],
  ["M9", 170.080, 175.000], ["M9", 170.080, 177.000], ["M9", 170.080, 179.000], ["M9", 170.080, 181.000],
  ["M9", 170.080, 183.000], ["M9", 230.080, 167.000], ["M9", 230.080, 169.000], ["M9", 230.080, 171.000],
  ["M9", 230.080, 173.000], ["M9", 230.080, 175.000], ["M9", 230.080, 177.000], ["M9", 230.080, 179.000],
  ["M9", 230.080, 181.000], ["M9", 230.080, 183.000], ["M9", 270.080, 167.000], ["M9", 270.080, 169.000],
  ["M9", 270.080, 171.000], ["M9", 270.080, 173.000], ["M9", 270.080, 175.000], ["M9", 270.080, 177.000],
  ["M9", 270.080, 179.000], ["M9", 270.080, 181.000], ["M9", 270.080, 183.000], ["M9", 330.080, 167.000],
  ["M9", 330.080, 169.000], ["M9", 330.080, 171.000], ["M9", 330.080, 173.000], ["M9", 330.080, 175.000],
  ["M9", 330.080, 177.000], ["M9", 330.080, 179.000], ["M9", 330.080, 181.000], ["M9", 330.080, 183.000],
  ["M9", 370.080, 167.000], ["M9", 370.080, 169.000], ["M9", 370.080, 171.000], ["M9", 370.080, 173.000],
  ["M9", 370.080, 175.000], ["M9", 370.080, 177.000], ["M9", 370.080, 179.000], ["M9", 370.080, 181.000],
  ["M9", 370.080, 183.000], ["M9", 430.080, 167.000], ["M9", 430.080, 169.000], ["M9", 430.080, 171.000],
  ["M9", 430.080, 173.000], ["M9", 430.080, 175.000], ["M9", 430.080, 177.000], ["M9", 430.080, 179.000],
  ["M9", 430.080, 181.000], ["M9", 430.080, 183.000], ["M9", 470.080, 167.000], ["M9", 470.080, 169.000],
  ["M9", 470.080, 171.000], ["M9", 470.080, 173.000], ["M9", 470.080, 175.000], ["M9", 470.080, 177.000],
  ["M9", 470.080, 179.000], ["M9", 470.080, 181.000], ["M9", 470.080, 183.000], ["M9", 530.080, 167.000],
  ["M9", 530.080, 169.000], ["M9", 530.080, 171.000], ["M9", 530.080, 173.000], ["M9", 530.080, 175.000],
  ["M9", 530.080, 177.000], ["M9", 530.080, 179.000], ["M9", 530.080, 181.000], ["M9", 530.080, 183.000],
  ["M9", 30.080, 217.000], ["M9", 30.080, 219.000], ["M9", 30.080, 221.000], ["M9", 30.080, 223.000],
  ["M9", 30.080, 225.000], ["M9", 30.080, 227.000], ["M9", 30.080, 229.000], ["M9", 30.080, 231.000],
  ["M9", 30.080, 233.000], ["M9", 70.080, 217.000], ["M9", 70.080, 219.000], ["M9", 70.080, 221.000],
  ["M9", 70.080, 223.000], ["M9", 70.080, 225.000], ["M9", 70.080, 227.000], ["M9", 70.080, 229.000],
  ["M9", 70.080, 231.000], ["M9", 70.080, 233.000], ["M9", 130.080, 217.000], ["M9", 130.080, 219.000],
  ["M9", 130.080, 221.000], ["M9", 130.080, 223.000], ["M9", 130.080, 225.000], ["M9", 130.080, 227.000],
  ["M9", 130.080, 229.000], ["M9", 130.080, 231.000], ["M9", 130.080, 233.000], ["M9", 170.080, 217.000],
  ["M9", 170.080, 219.000], ["M9", 170.080, 221.000], ["M9", 170.080, 223.000], ["M9", 170.080, 225.000],
  ["M9", 170.080, 227.000], ["M9", 170.080, 229.000], ["M9", 170.080, 231.000], ["M9", 170.080, 233.000],
  ["M9", 230.080, 217.000], ["M9", 230.080, 219.000], ["M9", 230.080, 221.000], ["M9", 230.080, 223.000],
  ["M9", 230.080, 225.000], ["M9", 230.080, 227.000], ["M9", 230.080, 229.000], ["M9", 230.080, 231.000],
  ["M9", 230.080, 233.000], ["M9", 270.080, 217.000], ["M9", 270.080, 219.000], ["M9", 270.080, 221.000],
  ["M9", 270.080, 223.000], ["M9", 270.080, 225.000], ["M9", 270.080, 227.000], ["M9", 270.080, 229.000],
  ["M9", 270.080, 231.000], ["M9", 270.080, 233.000], ["M9", 330.080, 217.000], ["M9", 330.080, 219.000],
  ["M9", 330.080, 221.000], ["M9", 330.080, 223.000], ["M9", 330.080, 225.000], ["M9", 330.080, 227.000],
  ["M9", 330.080, 229.000], ["M9", 330.080, 231.000], ["M9", 330.080, 233.000], ["M9", 370.080, 217.000],
  ["M9", 370.080, 219.000], ["M9", 370.080, 221.000], ["M9", 370.080, 223.000], ["M9", 370.080, 225.000],
  ["M9", 370.080, 227.000], ["M9", 370.080, 229.000], ["M9", 370.080, 231.000], ["M9", 370.080, 233.000],
  ["M9", 430.080, 217.000], ["M9", 430.080, 219.000], ["M9", 430.080, 221.000], ["M9", 430.080, 223.000],
  ["M9", 430.080, 225.000], ["M9", 430.080, 227.000], ["M9", 430.080, 229.000], ["M9", 430.080, 231.000],
  ["M9", 430.080, 233.000], ["M9", 470.080, 217.000], ["M9", 470.080, 219.000], ["M9", 470.080, 221.000],
  ["M9", 470.080, 223.000], ["M9", 470.080, 225.000], ["M9", 470.080, 227.000], ["M9", 470.080, 229.000],
  ["M9", 470.080, 231.000], ["M9", 470.080, 233.000], ["M9", 530.080, 217.000], ["M9", 530.080, 219.000],
  ["M9", 530.080, 221.000], ["M9", 530.080, 223.000], ["M9", 530.080, 225.000], ["M9", 530.080, 227.000],
  ["M9", 530.080, 229.000], ["M9", 530.080, 231.000], ["M9", 530.080, 233.000], ["M9", 30.080, 267.000],
  ["M9", 30.080, 269.000], ["M9", 30.080, 271.000], ["M9", 30.080, 273.000], ["M9", 30.080, 275.000],
  ["M9", 30.080, 277.000], ["M9", 30.080, 279.000], ["M9", 30.080, 281.000], ["M9", 30.080, 283.000],
  ["M9", 70.080, 267.000], ["M9", 70.080, 269.000], ["M9", 70.080, 271.000], ["M9", 70.080, 273.000],
  ["M9", 70.080, 275.000], ["M9", 70.080, 277.000], ["M9", 70.080, 279.000], ["M9", 70.080, 281.000],
  ["M9", 70.080, 283.000], ["M9", 130.080, 267.000], ["M9", 130.080, 269.000], ["M9", 130.080, 271.000],
  ["M9", 130.080, 273.000], ["M9", 130.080, 275.000], ["M9", 130.080, 277.000], ["M9", 130.080, 279.000],
  ["M9", 130.080, 281.000], ["M9", 130.080, 283.000], ["M9", 170.080, 267.000], ["M9", 170.080, 269.000],
  ["M9", 170.080, 271.000], ["M9", 170.080, 273.000], ["M9", 170.080, 275.000], ["M9", 170.080, 277.000],
  ["M9", 170.080, 279.000], ["M9", 170.080, 281.000], ["M9", 170.080, 283.000], ["M9", 230.080, 267.000],
  ["M9", 230.080, 269.000], ["M9", 230.080, 271.000], ["M9", 230.080, 273.000], ["M9", 230.080, 275.000],
  ["M9", 230.080, 277.000], ["M9", 230.080, 279.000], ["M9", 230.080, 281.000], ["M9", 230.080, 283.000],
  ["M9", 270.080, 267.000], ["M9", 270.080, 269.000], ["M9", 270.080, 271.000], ["M9", 270.080, 273.000],
  ["M9", 270.080, 275.000], ["M9", 270.080, 277.000], ["M9", 270.080, 279.000], ["M9", 270.080, 281.000],
  ["M9", 270.080, 283.000], ["M9", 330.080, 267.000], ["M9", 330.080, 269.000], ["M9", 330.080, 271.000],
  ["M9", 330.080, 273.000], ["M9", 330.080, 275.000], ["M9", 330.080, 277.000], ["M9", 330.080, 279.000],
  ["M9", 330.080, 281.000], ["M9", 330.080, 283.000], ["M9", 370.080, 267.000], ["M9", 370.080, 269.000],
  ["M9", 370.080, 271.000], ["M9", 370.080, 273.000], ["M9", 370.080, 275.000], ["M9", 370.080, 277.000],
  ["M9", 370.080, 279.000], ["M9", 370.080, 281.000], ["M9", 370.080, 283.000], ["M9", 430.080, 267.000],
  ["M9", 430.080, 269.000], ["M9", 430.080, 271.000], ["M9", 430.080, 273.000], ["M9", 430.080, 275.000],
  ["M9", 430.080, 277.000], ["M9", 430.080, 279.000], ["M9", 430.080, 281.000], ["M9", 430.080, 283.000],
  ["M9", 470.080, 267.000], ["M9", 470.080, 269.000], ["M9", 470.080, 271.000], ["M9", 470.080, 273.000],
  ["M9", 470.080, 275.000], ["M9", 470.080, 277.000], ["M9", 470.080, 279.000], ["M9", 470.080, 281.000],
  ["M9", 470.080, 283.000], ["M9", 530.080, 267.000], ["M9", 530.080, 269.000], ["M9", 530.080, 271.000],
  ["M9", 530.080, 273.000], ["M9", 530.080, 275.000], ["M9", 530.080, 277.000], ["M9", 530.080, 279.000],
  ["M9", 530.080, 281.000], ["M9", 530.080, 283.000], ["M9", 30.080, 317.000], ["M9", 30.080, 319.000],
  ["M9", 30.080, 321.000], ["M9", 30.080, 323.000], ["M9", 30.080, 325.000], ["M9", 30.080, 327.000],
  ["M9", 30.080, 329.000], ["M9", 30.080, 331.000], ["M9", 30.080, 333.000], ["M9", 70.080, 317.000],
  ["M9", 70.080, 319.000], ["M9", 70.080, 321.000], ["M9", 70.080, 323.000], ["M9", 70.080, 325.000],
  ["M9", 70.080, 327.000], ["M9", 70.080, 329.000], ["M9", 70.080, 331.000], ["M9", 70.080, 333.000],
  ["M9", 130.080, 317.000], ["M9", 130.080, 319.000], ["M9", 130.080, 321.000], ["M9", 130.080, 323.000],
  ["M9", 130.080, 325.000], ["M9", 130.080, 327.000], ["M9", 130.080, 329.000], ["M9", 130.080, 331.000],
  ["M9", 130.080, 333.000], ["M9", 170.080, 317.000], ["M9", 170.080, 319.000], ["M9", 170.080, 321.000],
  ["M9", 170.080, 323.000], ["M9", 170.080, 325.000], ["M9", 170.080, 327.000], ["M9", 170.080, 329.000],
  ["M9", 170.080, 331.000], ["M9", 170.080, 333.000], ["M9", 230.080, 317.000], ["M9", 230.080, 319.000],
  ["M9", 230.080, 321.000], ["M9", 230.080, 323.000], ["M9", 230.080, 325.000], ["M9", 230.080, 327.000],
  ["M9", 230.080, 329.000], ["M9", 230.080, 331.000], ["M9", 230.080, 333.000], ["M9", 270.080, 317.000],
  ["M9", 270.080, 319.000], ["M9", 270.080, 321.000], ["M9", 270.080, 323.000], ["M9", 270.080, 325.000],
  ["M9", 270.080, 327.000], ["M9", 270.080, 329.000], ["M9", 270.080, 331.000], ["M9", 270.080, 333.000],
  ["M9", 330.080, 317.000], ["M9", 330.080, 319.000], ["M9", 330.080, 321.000], ["M9", 330.080, 323.000],
  ["M9", 330.080, 325.000], ["M9", 330.080, 327.000], ["M9", 330.080, 329.000], ["M9", 330.080, 331.000],
  ["M9", 330.080, 333.000], ["M9", 370.080, 317.000], ["M9", 370.080, 319.000], ["M9", 370.080, 321.000],
  ["M9", 370.080, 323.000], ["M9", 370.080, 325.000], ["M9", 370.080, 327.000], ["M9", 370.080, 329.000],
  ["M9", 370.080, 331.000], ["M9", 370.080, 333.000], ["M9", 430.080, 317.000], ["M9", 430.080, 319.000],
  ["M9", 430.080, 321.000], ["M9", 430.080, 323.000], ["M9", 430.080, 325.000], ["M9", 430.080, 327.000],
  ["M9", 430.080, 329.000], ["M9", 430.080, 331.000], ["M9", 430.080, 333.000], ["M9", 470.080, 317.000],
  ["M9", 470.080, 319.000], ["M9", 470.080, 321.000], ["M9", 470.080, 323.000], ["M9", 470.080, 325.000],
  ["M9", 470.080, 327.000], ["M9", 470.080, 329.000], ["M9", 470.080, 331.000], ["M9", 470.080, 333.000],
  ["M9", 530.080, 317.000], ["M9", 530.080, 319.000], ["M9", 530.080, 321.000], ["M9", 530.080, 323.000],
  ["M9", 530.080, 325.000], ["M9", 530.080, 327.000], ["M9", 530.080, 329.000], ["M9", 530.080, 331.000],
  ["M9", 530.080, 333.000], ["M9", 30.080, 367.000], ["M9", 30.080, 369.000], ["M9", 30.080, 371.000],
  ["M9", 30.080, 373.000], ["M9", 30.080, 375.000], ["M9", 30.080, 377.000], ["M9", 30.080, 379.000],
  ["M9", 30.080, 381.000], ["M9", 30.080, 383.000], ["M9", 70.080, 367.000], ["M9", 70.080, 369.000],
  ["M9", 70.080, 371.000], ["M9", 70.080, 373.000], ["M9", 70.080, 375.000], ["M9", 70.080, 377.000],
  ["M9", 70.080, 379.000], ["M9", 70.080, 381.000], ["M9", 70.080, 383.000], ["M9", 130.080, 367.000],
  ["M9", 130.080, 369.000], ["M9", 130.080, 371.000], ["M9", 130.080, 373.000], ["M9", 130.080, 375.000],
  ["M9", 130.080, 377.000], ["M9", 130.080, 379.000], ["M9", 130.080, 381.000], ["M9", 130.080, 383.000],
  ["M9", 170.080, 367.000], ["M9", 170.080, 369.000], ["M9", 170.080, 371.000], ["M9", 170.080, 373.000],
  ["M9", 170.080, 375.000], ["M9", 170.080, 377.000], ["M9", 170.080, 379.000], ["M9", 170.080, 381.000],
  ["M9", 170.080, 383.000], ["M9", 230.080, 367.000], ["M9", 230.080, 369.000], ["M9", 230.080, 371.000],
  ["M9", 230.080, 373.000], ["M9", 230.080, 375.000], ["M9", 230.080, 377.000], ["M9", 230.080, 379.000],
  ["M9", 230.080, 381.000], ["M9", 230.080, 383.000], ["M9", 270.080, 367.000], ["M9", 270.080, 369.000],
  ["M9", 270.080, 371.000], ["M9", 270.080, 373.000], ["M9", 270.080, 375.000], ["M9", 270.080, 377.000],
  ["M9", 270.080, 379.000], ["M9", 270.080, 381.000], ["M9", 270.080, 383.000], ["M9", 330.080, 367.000],
  ["M9", 330.080, 369.000], ["M9", 330.080, 371.000], ["M9", 330.080, 373.000], ["M9", 330.080, 375.000],
  ["M9", 330.080, 377.000], ["M9", 330.080, 379.000], ["M9", 330.080, 381.000], ["M9", 330.080, 383.000],
  ["M9", 370.080, 367.000], ["M9", 370.080, 369.000], ["M9", 370.080, 371.000], ["M9", 370.080, 373.000],
  ["M9", 370.080, 375.000], ["M9", 370.080, 377.000], ["M9", 370.080, 379.000], ["M9", 370.080, 381.000],
  ["M9", 370.080, 383.000], ["M9", 430.080, 367.000], ["M9", 430.080, 369.000], ["M9", 430.080, 371.000],
  ["M9", 430.080, 373.000], ["M9", 430.080, 375.000], ["M9", 430.080, 377.000], ["M9", 430.080, 379.000],
  ["M9", 430.080, 381.000], ["M9", 430.080, 383.000], ["M9", 470.080, 367.000], ["M9", 470.080, 369.000],
  ["M9", 470.080, 371.000], ["M9", 470.080, 373.000], ["M9", 470.080, 375.000], ["M9", 470.080, 377.000],
  ["M9", 470.080, 379.000], ["M9", 470.080, 381.000], ["M9", 470.080, 383.000], ["M9", 530.080, 367.000],
  ["M9", 530.080, 369.000], ["M9", 530.080, 371.000], ["M9", 530.080, 373.000], ["M9", 530.080, 375.000],
  ["M9", 530.080, 377.000], ["M9", 530.080, 379.000], ["M9", 530.080, 381.000], ["M9", 530.080, 383.000],
]
sources.VSS = [
  ["M9", 46.080, 42.000], ["M9", 46.080, 44.000], ["M9", 46.080, 46.000], ["M9", 46.080, 48.000],
  ["M9", 46.080, 50.000], ["M9", 46.080, 52.000], ["M9", 46.080, 54.000], ["M9", 46.080, 56.000],
  ["M9", 46.080, 58.000], ["M9", 106.080, 42.000], ["M9", 106.080, 44.000], ["M9", 106.080, 46.000],
  ["M9", 106.080, 48.000], ["M9", 106.080, 50.000], ["M9", 106.080, 52.000], ["M9", 106.080, 54.000],
  ["M9", 106.080, 56.000], ["M9", 106.080, 58.000], ["M9", 146.080, 42.000], ["M9", 146.080, 44.000],
  ["M9", 146.080, 46.000], ["M9", 146.080, 48.000], ["M9", 146.080, 50.000], ["M9", 146.080, 52.000],
  ["M9", 146.080, 54.000], ["M9", 146.080, 56.000], ["M9", 146.080, 58.000], ["M9", 206.080, 42.000],
  ["M9", 206.080, 44.000], ["M9", 206.080, 46.000], ["M9", 206.080, 48.000], ["M9", 206.080, 50.000],
  ["M9", 206.080, 52.000], ["M9", 206.080, 54.000], ["M9", 206.080, 56.000], ["M9", 206.080, 58.000],
  ["M9", 246.080, 42.000], ["M9", 246.080, 44.000], ["M9", 246.080, 46.000], ["M9", 246.080, 48.000],
  ["M9", 246.080, 50.000], ["M9", 246.080, 52.000], ["M9", 246.080, 54.000], ["M9", 246.080, 56.000],
  ["M9", 246.080, 58.000], ["M9", 306.080, 42.000], ["M9", 306.080, 44.000], ["M9", 306.080, 46.000],
  ["M9", 306.080, 48.000], ["M9", 306.080, 50.000], ["M9", 306.080, 52.000], ["M9", 306.080, 54.000],
  ["M9", 306.080, 56.000], ["M9", 306.080, 58.000], ["M9", 346.080, 42.000], ["M9", 346.080, 44.000],
  ["M9", 346.080, 46.000], ["M9", 346.080, 48.000], ["M9", 346.080, 50.000], ["M9", 346.080, 52.000],
  ["M9", 346.080, 54.000], ["M9", 346.080, 56.000], ["M9", 346.080, 58.000], ["M9", 406.080, 42.000],
  ["M9", 406.080, 44.000], ["M9", 406.080, 46.000], ["M9", 406.080, 48.000], ["M9", 406.080, 50.000],
  ["M9", 406.080, 52.000], ["M9", 406.080, 54.000], ["M9", 406.080, 56.000], ["M9", 406.080, 58.000],
  ["M9", 446.080, 42.000], ["M9", 446.080, 44.000], ["M9", 446.080, 46.000], ["M9", 446.080, 48.000],
  ["M9", 446.080, 50.000], ["M9", 446.080, 52.000], ["M9", 446.080, 54.000], ["M9", 446.080, 56.000],
  ["M9", 446.080, 58.000], ["M9", 506.080, 42.000], ["M9", 506.080, 44.000], ["M9", 506.080, 46.000],
  ["M9", 506.080, 48.000], ["M9", 506.080, 50.000], ["M9", 506.080, 52.000], ["M9", 506.080, 54.000],
  ["M9", 506.080, 56.000], ["M9", 506.080, 58.000], ["M9", 46.080, 92.000], ["M9", 46.080, 94.000],
  ["M9", 46.080, 96.000], ["M9", 46.080, 98.000], ["M9", 46.080, 100.000], ["M9", 46.080, 102.000],
  ["M9", 46.080, 104.000], ["M9", 46.080, 106.000], ["M9", 46.080, 108.000], ["M9", 106.080, 92.000],
  ["M9", 106.080, 94.000], ["M9", 106.080, 96.000], ["M9", 106.080, 98.000], ["M9", 106.080, 100.000],
  ["M9", 106.080, 102.000], ["M9", 106.080, 104.000], ["M9", 106.080, 106.000], ["M9", 106.080, 108.000],
  ["M9", 146.080, 92.000], ["M9", 146.080, 94.000], ["M9", 146.080, 96.000], ["M9", 146.080, 98.000],
  ["M9", 146.080, 100.000], ["M9", 146.080, 102.000], ["M9", 146.080, 104.000], ["M9", 146.080, 106.000],
  ["M9", 146.080, 108.000], ["M9", 206.080, 92.000], ["M9", 206.080, 94.000], ["M9", 206.080, 96.000],
  ["M9", 206.080, 98.000], ["M9", 206.080, 100.000], ["M9", 206.080, 102.000], ["M9", 206.080, 104.000],
  ["M9", 206.080, 106.000], ["M9", 206.080, 108.000], ["M9", 246.080, 92.000], ["M9", 246.080, 94.000],
  ["M9", 246.080, 96.000], ["M9", 246.080, 98.000], ["M9", 246.080, 100.000], ["M9", 246.080, 102.000],
  ["M9", 246.080, 104.000], ["M9", 246.080, 106.000], ["M9", 246.080, 108.000], ["M9", 306.080, 92.000],
  ["M9", 306.080, 94.000], ["M9", 306.080, 96.000], ["M9", 306.080, 98.000], ["M9", 306.080, 100.000],
  ["M9", 306.080, 102.000], ["M9", 306.080, 104.000], ["M9", 306.080, 106.000], ["M9", 306.080, 108.000],
  ["M9", 346.080, 92.000], ["M9", 346.080, 94.000], ["M9", 346.080, 96.000], ["M9", 346.080, 98.000],
  ["M9", 346.080, 100.000], ["M9", 346.080, 102.000], ["M9", 346.080, 104.000], ["M9", 346.080, 106.000],
  ["M9", 346.080, 108.000], ["M9", 406.080, 92.000], ["M9", 406.080, 94.000], ["M9", 406.080, 96.000],
  ["M9", 406.080, 98.000], ["M9", 406.080, 100.000], ["M9", 406.080, 102.000], ["M9", 406.080, 104.000],
  ["M9", 406.080, 106.000], ["M9", 406.080, 108.000], ["M9", 446.080, 92.000], ["M9", 446.080, 94.000],
  ["M9", 446.080, 96.000], ["M9", 446.080, 98.000], ["M9", 446.080, 100.000], ["M9", 446.080, 102.000],
  ["M9", 446.080, 104.000], ["M9", 446.080, 106.000], ["M9", 446.080, 108.000], ["M9", 506.080, 92.000],
  ["M9", 506.080, 94.000], ["M9", 506.080, 96.000], ["M9", 506.080, 98.000], ["M9", 506.080, 100.000],
  ["M9", 506.080, 102.000], ["M9", 506.080, 104.000], ["M9", 506.080, 106.000], ["M9", 506.080, 108.000],
  ["M9", 46.080, 142.000], ["M9", 46.080, 144.000], ["M9", 46.080, 146.000], ["M9", 46.080, 148.000],
  ["M9", 46.080, 150.000], ["M9", 46.080, 152.000], ["M9", 46.080, 154.000], ["M9", 46.080, 156.000],
  ["M9", 46.080, 158.000], ["M9", 106.080, 142.000], ["M9", 106.080, 144.000], ["M9", 106.080, 146.000],
  ["M9", 106.080, 148.000], ["M9", 106.080, 150.000], ["M9", 106.080, 152.000], ["M9", 106.080, 154.000],
  ["M9", 106.080, 156.000], ["M9", 106.080, 158.000], ["M9", 146.080, 142.000], ["M9", 146.080, 144.000],
  ["M9", 146.080, 146.000], ["M9", 146.080, 148.000], ["M9", 146.080, 150.000], ["M9", 146.080, 152.000],
  ["M9", 146.080, 154.000], ["M9", 146.080, 156.000], ["M9", 146.080, 158.000], ["M9", 206.080, 142.000],
  ["M9", 206.080, 144.000], ["M9", 206.080, 146.000], ["M9", 206.080, 148.000], ["M9", 206.080, 150.000],
  ["M9", 206.080, 152.000], ["M9", 206.080, 154.000], ["M9", 206.080, 156.000], ["M9", 206.080, 158.000],
  ["M9", 246.080, 142.000], ["M9", 246.080, 144.000], ["M9", 246.080, 146.000], ["M9", 246.080, 148.000],
  ["M9", 246.080, 150.000], ["M9", 246.080, 152.000], ["M9", 246.080, 154.000], ["M9", 246.080, 156.000],
  ["M9", 246.080, 158.000], ["M9", 306.080, 142.000], ["M9", 306.080, 144.000], ["M9", 306.080, 146.000],
  ["M9", 306.080, 148.000], ["M9", 306.080, 150.000], ["M9", 306.080, 152.000], ["M9", 306.080, 154.000],
  ["M9", 306.080, 156.000], ["M9", 306.080, 158.000], ["M9", 346.080, 142.000], ["M9", 346.080, 144.000],
  ["M9", 346.080, 146.000], ["M9", 346.080, 148.000], ["M9", 346.080, 150.000], ["M9", 346.080, 152.000],
  ["M9", 346.080, 154.000], ["M9", 346.080, 156.000], ["M9", 346.080, 158.000], ["M9", 406.080, 142.000],
  ["M9", 406.080, 144.000], ["M9", 406.080, 146.000], ["M9", 406.080, 148.000], ["M9", 406.080, 150.000],
  ["M9", 406.080, 152.000], ["M9", 406.080, 154.000], ["M9", 406.080, 156.000], ["M9", 406.080, 158.000],
  ["M9", 446.080, 142.000], ["M9", 446.080, 144.000], ["M9", 446.080, 146.000], ["M9", 446.080, 148.000],
  ["M9", 446.080, 150.000], ["M9", 446.080, 152.000], ["M9", 446.080, 154.000], ["M9", 446.080, 156.000],
  ["M9", 446.080, 158.000], ["M9", 506.080, 142.000], ["M9", 506.080, 144.000], ["M9", 506.080, 146.000],
  ["M9", 506.080, 148.000], ["M9", 506.080, 150.000], ["M9", 506.080, 152.000], ["M9", 506.080, 154.000],
  ["M9", 506.080, 156.000], ["M9", 506.080, 158.000], ["M9", 46.080, 192.000], ["M9", 46.080, 194.000],
  ["M9", 46.080, 196.000], ["M9", 46.080, 198.000], ["M9", 46.080, 200.000], ["M9", 46.080, 202.000],
  ["M9", 46.080, 204.000], ["M9", 46.080, 206.000], ["M9", 46.080, 208.000], ["M9", 106.080, 192.000],
  ["M9", 106.080, 194.000], ["M9", 106.080, 196.000], ["M9", 106.080, 198.000], ["M9", 106.080, 200.000],
  ["M9", 106.080, 202.000], ["M9", 106.080, 204.000], ["M9", 106.080, 206.000], ["M9", 106.080, 208.000],
  ["M9", 146.080, 192.000], ["M9", 146.080, 194.000], ["M9", 146.080, 196.000], ["M9", 146.080, 198.000],
  ["M9", 146.080, 200.000], ["M9", 146.080, 202.000], ["M9", 146.080, 204.000], ["M9", 146.080, 206.000],
  ["M9", 146.080, 208.000], ["M9", 206.080, 192.000], ["M9", 206.080, 194.000], ["M9", 206.080, 196.000],
  ["M9", 206.080, 198.000], ["M9", 206.080, 200.000], ["M9", 206.080, 202.000], ["M9", 206.080, 204.000],
  ["M9", 206.080, 206.000], ["M9", 206.080, 208.000], ["M9", 246.080, 192.000], ["M9", 246.080, 194.000],
  ["M9", 246.080, 196.000], ["M9", 246.080, 198.000], ["M9", 246.080, 200.000], ["M9", 246.080, 202.000],
  ["M9", 246.080, 204.000], ["M9", 246.080, 206.000], ["M9", 246.080, 208.000], ["M9", 306.080, 192.000],
  ["M9", 306.080, 194.000], ["M9", 306.080, 196.000], ["M9", 306.080, 198.000], ["M9", 306.080, 200.000],
  ["M9", 306.080, 202.000], ["M9", 306.080, 204.000], ["M9", 306.080, 206.000], ["M9", 306.080, 208.000],
  ["M9", 346.080, 192.000], ["M9", 346.080, 194.000], ["M9", 346.080, 196.000], ["M9", 346.080, 198.000],
  ["M9", 346.080, 200.000], ["M9", 346.080, 202.000], ["M9", 346.080, 204.000], ["M9", 346.080, 206.000],
  ["M9", 346.080, 208.000], ["M9", 406.080, 192.000], ["M9", 406.080, 194.000], ["M9", 406.080, 196.000],
  ["M9", 406.080, 198.000], ["M9", 406.080, 200.000], ["M9", 406.080, 202.000], ["M9", 406.080, 204.000],
  ["M9", 406.080, 206.000], ["M9", 406.080, 208.000], ["M9", 446.080, 192.000], ["M9", 446.080, 194.000],
  ["M9", 446.080, 196.000], ["M9", 446.080, 198.000], ["M9", 446.080, 200.000], ["M9", 446.080, 202.000],
  ["M9", 446.080, 204.000], ["M9", 446.080, 206.000], ["M9", 446.080, 208.000], ["M9", 506.080, 192.000],
  ["M9", 506.080, 194.000], ["M9", 506.080, 196.000], ["M9", 506.080, 198.000], ["M9", 506.080, 200.000],
  ["M9", 506.080, 202.000], ["M9", 506.080, 204.000], ["M9", 506.080, 206.000], ["M9", 506.080, 208.000],
  ["M9", 46.080, 242.000], ["M9", 46.080, 244.000], ["M9", 46.080, 246.000], ["M9", 46.080, 248.000],
  ["M9", 46.080, 250.000], ["M9", 46.080, 252.000], ["M9", 46.080, 254.000], ["M9", 46.080, 256.000],
  ["M9", 46.080, 258.000], ["M9", 106.080, 242.000], ["M9", 106.080, 244.000], ["M9", 106.080, 246.000],
  ["M9", 106.080, 248.000], ["M9", 106.080, 250.000], ["M9", 106.080, 252.000], ["M9", 106.080, 254.000],
  ["M9", 106.080, 256.000], ["M9", 106.080, 258.000], ["M9", 146.080, 242.000], ["M9", 146.080, 244.000],
  ["M9", 146.080, 246.000], ["M9", 146.080, 248.000], ["M9", 146.080, 250.000], ["M9", 146.080, 252.000],
  ["M9", 146.080, 254.000], ["M9", 146.080, 256.000], ["M9", 146.080, 258.000], ["M9", 206.080, 242.000],
  ["M9", 206.080, 244.000], ["M9", 206.080, 246.000], ["M9", 206.080, 248.000], ["M9", 206.080, 250.000],
  ["M9", 206.080, 252.000], ["M9", 206.080, 254.000], ["M9", 206.080, 256.000], ["M9", 206.080, 258.000],
  ["M9", 246.080, 242.000], ["M9", 246.080, 244.000], ["M9", 246.080, 246.000], ["M9", 246.080, 248.000],
  ["M9", 246.080, 250.000], ["M9", 246.080, 252.000], ["M9", 246.080, 254.000], ["M9", 246.080, 256.000],
  ["M9", 246.080, 258.000], ["M9", 306.080, 242.000], ["M9", 306.080, 244.000], ["M9", 306.080, 246.000],
  ["M9", 306.080, 248.000], ["M9", 306.080, 250.000], ["M9", 306.080, 252.000], ["M9", 306.080, 254.000],
  ["M9", 306.080, 256.000], ["M9", 306.080, 258.000], ["M9", 346.080, 242.000], ["M9", 346.080, 244.000],
  ["M9", 346.080, 246.000], ["M9", 346.080, 248.000], ["M9", 346.080, 250.000], ["M9", 346.080, 252.000],
  ["M9", 346.080, 254.000], ["M9", 346.080, 256.000], ["M9", 346.080, 258.000], ["M9", 406.080, 242.000],
  ["M9", 406.080, 244.000], ["M9", 406.080, 246.000], ["M9", 406.080, 248.000], ["M9", 406.080, 250.000],
  ["M9", 406.080, 252.000], ["M9", 406.080, 254.000], ["M9", 406.080, 256.000], ["M9", 406.080, 258.000],
  ["M9", 446.080, 242.000], ["M9", 446.080, 244.000], ["M9", 446.080, 246.000], ["M9", 446.080, 248.000],
  ["M9", 446.080, 250.000], ["M9", 446.080, 252.000], ["M9", 446.080, 254.000], ["M9", 446.080, 256.000],
  ["M9", 446.080, 258.000], ["M9", 506.080, 242.000], ["M9", 506.080, 244.000], ["M9", 506.080, 246.000],
  ["M9", 506.080, 248.000], ["M9", 506.080, 250.000], ["M9", 506.080, 252.000], ["M9", 506.080, 254.000],
  ["M9", 506.080, 256.000], ["M9", 506.080, 258.000], ["M9", 46.080, 292.000], ["M9", 46.080, 294.000],
  ["M9", 46.080, 296.000], ["M9", 46.080, 298.000], ["M9", 46.080, 300.000], ["M9", 46.080, 302.000],
  ["M9", 46.080, 304.000], ["M9", 46.080, 306.000], ["M9", 46.080, 308.000], ["M9", 106.080, 292.000],
  ["M9", 106.080, 294.000], ["M9", 106.080, 296.000], ["M9", 106.080, 298.000], ["M9", 106.080, 300.000],
  ["M9", 106.080, 302.000], ["M9", 106.080, 304.000], ["M9", 106.080, 306.000], ["M9", 106.080, 308.000],
  ["M9", 146.080, 292.000], ["M9", 146.080, 294.000], ["M9", 146.080, 296.000], ["M9", 146.080, 298.000],
  ["M9", 146.080, 300.000], ["M9", 146.080, 302.000], ["M9", 146.080, 304.000], ["M9", 146.080, 306.000],
  ["M9", 146.080, 308.000], ["M9", 206.080, 292.000], ["M9", 206.080, 294.000], ["M9", 206.080, 296.000],
  ["M9", 206.080, 298.000], ["M9", 206.080, 300.000], ["M9", 206.080, 302.000], ["M9", 206.080, 304.000],
  ["M9", 206.080, 306.000], ["M9", 206.080, 308.000], ["M9", 246.080, 292.000], ["M9", 246.080, 294.000],
  ["M9", 246.080, 296.000], ["M9", 246.080, 298.000], ["M9", 246.080, 300.000], ["M9", 246.080, 302.000],
  ["M9", 246.080, 304.000], ["M9", 246.080, 306.000], ["M9", 246.080, 308.000], ["M9", 306.080, 292.000],
  ["M9", 306.080, 294.000], ["M9", 306.080, 296.000], ["M9", 306.080, 298.000], ["M9", 306.080, 300.000],
  ["M9", 306.080, 302.000], ["M9", 306.080, 304.000], ["M9", 306.080, 306.000], ["M9", 306.080, 308.000],
  ["M9", 346.080, 292.000], ["M9", 346.080, 294.000], ["M9", 346.080, 296.000], ["M9", 346.080, 298.000],
  ["M9", 346.080, 300.000], ["M9", 346.080, 302.000], ["M9", 346.080, 304.000], ["M9", 346.080, 306.000],
  ["M9", 346.080, 308.000], ["M9", 406.080, 292.000], ["M9", 406.080, 294.000], ["M9", 406.080, 296.000],
  ["M9", 406.080, 298.000], ["M9", 406.080, 300.000], ["M9", 406.080, 302.000], ["M9", 406.080, 304.000],
  ["M9", 406.080, 306.000], ["M9", 406.080, 308.000], ["M9", 446.080, 292.000], ["M9", 446.080, 294.000],
  ["M9", 446.080, 296.000], ["M9", 446.080, 298.000], ["M9", 446.080, 300.000], ["M9", 446.080, 302.000],
  ["M9", 446.080, 304.000], ["M9", 446.080, 306.000], ["M9", 446.080, 308.000], ["M9", 506.080, 292.000],
  ["M9", 506.080, 294.000], ["M9", 506.080, 296.000], ["M9", 506.080, 298.000], ["M9", 506.080, 300.000],
  ["M9", 506.080, 302.000], ["M9", 506.080, 304.000], ["M9", 506.080, 306.000], ["M9", 506.080, 308.000],
  ["M9", 46.080, 342.000], ["M9", 46.080, 344.000], ["M9", 46.080, 346.000], ["M9", 46.080, 348.000],
  ["M9", 46.080, 350.000], ["M9", 46.080, 352.000], ["M9", 46.080, 354.000], ["M9", 46.080, 356.000],
  ["M9", 46.080, 358.000], ["M9", 106.080, 342.000], ["M9", 106.080, 344.000], ["M9", 106.080, 346.000],
  ["M9", 106.080, 348.000], ["M9", 106.080, 350.000], ["M9", 106.080, 352.000], ["M9", 106.080, 354.000],
  ["M9", 106.080, 356.000], ["M9", 106.080, 358.000], ["M9", 146.080, 342.000], ["M9", 146.080, 344.000],
  ["M9", 146.080, 346.000], ["M9", 146.080, 348.000], ["M9", 146.080, 350.000], ["M9", 146.080, 352.000],
  ["M9", 146.080, 354.000], ["M9", 146.080, 356.000], ["M9", 146.080, 358.000], ["M9", 206.080, 342.000],
  ["M9", 206.080, 344.000], ["M9", 206.080, 346.000], ["M9", 206.080, 348.000], ["M9", 206.080, 350.000],
  ["M9", 206.080, 352.000], ["M9", 206.080, 354.000], ["M9", 206.080, 356.000], ["M9", 206.080, 358.000],
  ["M9", 246.080, 342.000], ["M9", 246.080, 344.000], ["M9", 246.080, 346.000], ["M9", 246.080, 348.000],
  ["M9", 246.080, 350.000], ["M9", 246.080, 352.000], ["M9", 246.080, 354.000], ["M9", 246.080, 356.000],
  ["M9", 246.080, 358.000], ["M9", 306.080, 342.000], ["M9", 306.080, 344.000], ["M9", 306.080, 346.000],
  ["M9", 306.080, 348.000], ["M9", 306.080, 350.000], ["M9", 306.080, 352.000], ["M9", 306.080, 354.000],
  ["M9", 306.080, 356.000], ["M9", 306.080, 358.000], ["M9", 346.080, 342.000], ["M9", 346.080, 344.000],
  ["M9", 346.080, 346.000], ["M9", 346.080, 348.000], ["M9", 346.080, 350.000], ["M9", 346.080, 352.000],
  ["M9", 346.080, 354.000], ["M9", 346.080, 356.000], ["M9", 346.080, 358.000], ["M9", 406.080, 342.000],
  ["M9", 406.080, 344.000], ["M9", 406.080, 346.000], ["M9", 406.080, 348.000], ["M9", 406.080, 350.000],
  ["M9", 406.080, 352.000], ["M9", 406.080, 354.000], ["M9", 406.080, 356.000], ["M9", 406.080, 358.000],
  ["M9", 446.080, 342.000], ["M9", 446.080, 344.000], ["M9", 446.080, 346.000], ["M9", 446.080, 348.000],
  ["M9", 446.080, 350.000], ["M9", 446.080, 352.000], ["M9", 446.080, 354.000], ["M9", 446.080, 356.000],
  ["M9", 446.080, 358.000], ["M9", 506.080, 342.000], ["M9", 506.080, 344.000], ["M9", 506.080, 346.000],
  ["M9", 506.080, 348.000], ["M9", 506.080, 350.000], ["M9", 506.080, 352.000], ["M9", 506.080, 354.000],
  ["M9", 506.080, 356.000], ["M9", 506.080, 358.000], ["M9", 46.080, 392.000], ["M9", 46.080, 394.000],
  ["M9", 46.080, 396.000], ["M9", 46.080, 398.000], ["M9", 46.080, 400.000], ["M9", 46.080, 402.000],
  ["M9", 46.080, 404.000], ["M9", 46.080, 406.000], ["M9", 46.080, 408.000], ["M9", 106.080, 392.000],
  ["M9", 106.080, 394.000], ["M9", 106.080, 396.000], ["M9", 106.080, 398.000], ["M9", 106.080, 400.000],
  ["M9", 106.080, 402.000], ["M9", 106.080, 404.000], ["M9", 106.080, 406.000], ["M9", 106.080, 408.000],
  ["M9", 146.080, 392.000], ["M9", 146.080, 394.000], ["M9", 146.080, 396.000], ["M9", 146.080, 398.000],
  ["M9", 146.080, 400.000], ["M9", 146.080, 402.000], ["M9", 146.080, 404.000], ["M9", 146.080, 406.000],
  ["M9", 146.080, 408.000], ["M9", 206.080, 392.000], ["M9", 206.080, 394.000], ["M9", 206.080, 396.000],
  ["M9", 206.080, 398.000], ["M9", 206.080, 400.000], ["M9", 206.080, 402.000], ["M9", 206.080, 404.000],
  ["M9", 206.080, 406.000], ["M9", 206.080, 408.000], ["M9", 246.080, 392.000], ["M9", 246.080, 394.000],
  ["M9", 246.080, 396.000], ["M9", 246.080, 398.000], ["M9", 246.080, 400.000], ["M9", 246.080, 402.000],
  ["M9", 246.080, 404.000], ["M9", 246.080, 406.000], ["M9", 246.080, 408.000], ["M9", 306.080, 392.000],
  ["M9", 306.080, 394.000], ["M9", 306.080, 396.000], ["M9", 306.080, 398.000], ["M9", 306.080, 400.000],
  ["M9", 306.080, 402.000], ["M9", 306.080, 404.000], ["M9", 306.080, 406.000], ["M9", 306.080, 408.000],
  ["M9", 346.080, 392.000], ["M9", 346.080, 394.000], ["M9", 346.080, 396.000], ["M9", 346.080, 398.000],
  ["M9", 346.080, 400.000], ["M9", 346.080, 402.000], ["M9", 346.080, 404.000], ["M9", 346.080, 406.000],
  ["M9", 346.080, 408.000], ["M9", 406.080, 392.000], ["M9", 406.080, 394.000], ["M9", 406.080, 396.000],
  ["M9", 406.080, 398.000], ["M9", 406.080, 400.000], ["M9", 406.080, 402.000], ["M9", 406.080, 404.000],
  ["M9", 406.080, 406.000], ["M9", 406.080, 408.000], ["M9", 446.080, 392.000], ["M9", 446.080, 394.000],
  ["M9", 446.080, 396.000], ["M9", 446.080, 398.000], ["M9", 446.080, 400.000], ["M9", 446.080, 402.000],
  ["M9", 446.080, 404.000], ["M9", 446.080, 406.000], ["M9", 446.080, 408.000], ["M9", 506.080, 392.000],
  ["M9", 506.080, 394.000], ["M9", 506.080, 396.000], ["M9", 506.080, 398.000], ["M9", 506.080, 400.000],
  ["M9", 506.080, 402.000], ["M9", 506.080, 404.000], ["M9", 506.080, 406.000], ["M9", 506.080, 408.000],
]
