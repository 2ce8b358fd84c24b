# Top timing model constraints

# Define the clocks alone
# A driving cell on a clock port would be counted into every arc of the model.
create_clock -name core_clk -period 1120 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Load the outputs as the top's own constraints do
set_load 5 [all_outputs]

# Apply the top's on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Leave the register port's crossing into core_clk out of the model
# reg_req meets a synchronizer and the host holds reg_wr, reg_addr and
# reg_wdata until the acknowledge, so their arcs to core_clk would bind a
# path that the top's constraints only bound by set_max_delay.
set_false_path -from [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}] -to [get_clocks core_clk]
