# Penang-SAV top, core responses to the register clock

# Kept apart because they name registers, which the flow's scan replacement
# rebuilds: the flow removes them and reads this file again afterwards.
set core_responses [get_cells {u_reg_core.core_ack* u_reg_core.core_rdata*}]
set_max_delay -ignore_clock_latency $core_period -from $core_responses -to [get_clocks reg_clk]
set_false_path -hold -from $core_responses -to [get_clocks reg_clk]
