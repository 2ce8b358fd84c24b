# Penang-SAV top constraints

set_units -time ps -capacitance fF

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en to the mode, so that only shift mode times the chains
# The flow's own constraints leave it free, so that one run repairs capture
# and shift paths alike.
if {$scan_enable ne "free"} {
  set_case_analysis $scan_enable [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Hold every net to the cells' own slew limit. The lane's views give their
# pins no limit, so without it the wires from a lane to a far port stay
# unbuffered.
set_max_transition 320 [current_design]

# Count port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Descriptors, held to 450 ps each way
set descriptor_inputs [get_ports {desc_valid[*] desc_data[*]}]
set_input_delay {*}$core_outside -max 450 $descriptor_inputs
set_input_delay {*}$core_outside -min 0 $descriptor_inputs
set_output_delay {*}$core_outside -max 450 [get_ports {desc_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc_ready[*]}]

# Verdicts
set verdict_outputs [get_ports {vrd_valid[*] vrd_data[*]}]
set_output_delay {*}$core_outside -max 560 $verdict_outputs
set_output_delay {*}$core_outside -min 0 $verdict_outputs

# Events
set_input_delay {*}$core_outside -max 500 [get_ports evt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports evt_ready]
set event_outputs [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_outside -max 500 $event_outputs
set_output_delay {*}$core_outside -min 0 $event_outputs

# Register port on reg_clk
set register_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 4000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Scan chains get 40% of their shift clock each way; chain 8 runs on reg_clk
# The budgets hold in every mode, because each scan_out follows its chain's
# last register in functional operation too.
set core_scan_budget [expr {0.4 * $core_period}]
set reg_scan_budget [expr {0.4 * $reg_period}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[8]}]

# Register port requests cross into core_clk. reg_req passes a two-stage sav_sync, and the host holds
# reg_wr, reg_addr and reg_wdata until reg_ack, so the core copies them only after the synchronized request.
# Bound the wire to one core period past the port budget, with no hold check, rather than cut the paths.
set_max_delay -ignore_clock_latency [expr {4000 + $core_period}] -from $register_inputs -to [get_clocks core_clk]
set_false_path -hold -from $register_inputs -to [get_clocks core_clk]

# The acknowledge crosses back into reg_clk through a two-stage sav_sync, and the read data is held
# while the acknowledge is high. Bound both to one core period, with no hold check.
source constraints/sav_top_responses.sdc

# Resets are asserted asynchronously and released through sav_reset_sync in each domain. The core
# reset also reaches reg_clk as data through the two-stage sav_sync u_core_alive_sync.
# Bound the reset wires to one core period, with no removal check.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
set reset_inputs [get_ports {core_rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs
