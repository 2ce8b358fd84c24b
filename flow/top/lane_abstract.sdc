# Lane abstract constraints

# Clock only: a driving cell on core_clk would be counted into every arc of the model
create_clock -name core_clk -period 1120 [get_ports core_clk]

# Outputs see the relay registers beside the lane
set_load 5 [all_outputs]
