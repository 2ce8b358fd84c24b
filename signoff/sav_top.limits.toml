# Penang-SAV top level (sav_top): limits from the specification
kind = "block"
kit = "asap7"

# Planned 16,000 cells of its own; ceiling at twice that
cells = 32000

# Top share of the 3% static drop per rail; each lane holds the other 1%
[limits]
ir_drop_pct = 2.0

# Top signals on M1-M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.12
uncertainty_ns = [0.008, 0.035]

# Core clock, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Register clock, asynchronous to the core clock, in every mode
[[timing.clock]]
name = "reg_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Descriptors from the parser; desc_ready is held to the same budget
[[timing.port]]
name = ["desc_valid", "desc_data", "desc_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Verdicts to forwarding, across the die
[[timing.port]]
name = ["vrd_valid", "vrd_data"]
modes = ["func"]
output_ns = [0.0, 0.56]
load_ff = 5.0

# Event stream to the host
[[timing.port]]
name = ["evt_valid", "evt_data", "evt_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Register port on reg_clk
[[timing.port]]
name = ["reg_req", "reg_wr", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained lookup rate of the slowest lane, in millions per second
[[goal]]
figure = "bench_mlookups_per_s"
min = 595.0

# Descriptor pin to verdict pin, in core clock cycles
[[goal]]
figure = "bench_latency_cycles"
max = 9

# Top outline at RTL freeze, lanes in two rows of four at 1.31:1
[[goal]]
figure = "die_area_um2"
max = 231584
