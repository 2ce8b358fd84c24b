# Penang-SAV lane partition (sav_lane): limits from the specification
kind = "block"
kit = "asap7"

# Planned 24,000 cells; ceiling at twice that
cells = 48000

# Lane share of the 3% static drop per rail; the top holds the other 2%
[limits]
ir_drop_pct = 1.0

# Partition layers M1-M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power estimate from the specification
[power]
macro_mw = { fakeram_256x64 = 2.0 }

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

# Sustained lookup rate of the slowest lane, in millions per second
[[goal]]
figure = "bench_mlookups_per_s"
min = 595.0

# Descriptor pin to verdict pin, in core clock cycles
[[goal]]
figure = "bench_latency_cycles"
max = 9

# Lane outline at RTL freeze, 53% utilization at the start of placement
[[goal]]
figure = "die_area_um2"
max = 16727
