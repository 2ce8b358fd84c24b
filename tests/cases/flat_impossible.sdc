# Flat timing case with an impossible clock

set_units -time ps -capacitance fF

# Core clock, far shorter than one register's clock-to-output delay
create_clock -name core_clk -period 20 [get_ports core_clk]

# Ports
set_input_delay -clock core_clk 0 [get_ports {top_in[*]}]
set_output_delay -clock core_clk 0 [get_ports {top_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {top_in[*]}]
set_load 5 [all_outputs]
