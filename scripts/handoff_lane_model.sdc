# Lane timing model constraints

# Define the clock alone
# A driving cell on core_clk would be counted into every arc of the model.
create_clock -name core_clk -period 1120 [get_ports core_clk]

# Load the outputs as the top's relay registers do
set_load 5 [all_outputs]

# Apply the lane's on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
