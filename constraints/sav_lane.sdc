# Lane partition constraints

# Times are in ps and capacitances in fF. The mode files set sav_mode to
# func or shift. Without it, as in the flow, core_clk runs at the
# functional period and scan_en stays free, so that one run closes both.
if {[info exists ::sav_mode]} {
  set mode $::sav_mode
} else {
  set mode flow
}

# Core clock
set core_period [expr {$mode eq "shift" ? 10000 : 1120}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has a typical view only, so its own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Scan enable by mode
if {$mode eq "func"} {
  # scan_en is low in functional operation, so shift paths are not timed.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan_en is high while the chains shift, so capture paths are not timed.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set inputs [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 5 [all_outputs]

# Port budgets
# Every lane port is on core_clk. The top places a relay register beside
# the lane on each port of the descriptor, register-bus, aging and reset
# paths, so outside the lane such a path is the relay's clock-to-output
# (65 ps at SS) and about 30 um of buffered wire, about 130 ps with derates.
# It is given 250 ps, which leaves 835 ps inside the lane. The event merge
# sits in the middle of the spine, up to 200 um from a lane, and gets 450 ps.
# desc_ready returns to a register in the west strip, up to 460 um away
# from the farthest lane, and gets 750 ps. scan_en comes straight from the
# top's south pin and gets 500 ps. The lane drives every output from a
# register, so it needs about 150 ps of its share.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Descriptor
set_input_delay {*}$outside -max 250 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 750 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# Verdict
set_output_delay {*}$outside -max 250 [get_ports {vrd_valid vrd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {vrd_valid vrd_data[*]}]

# Register bus
set register_requests [get_ports {rbus_valid rbus_wr rbus_addr[*] rbus_wdata[*]}]
set_input_delay {*}$outside -max 250 $register_requests
set_input_delay {*}$outside -min 0 $register_requests
set_output_delay {*}$outside -max 250 [get_ports {rbus_ack rbus_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rbus_ack rbus_rdata[*]}]

# Aging
set_input_delay {*}$outside -max 250 [get_ports {age_valid age_bucket[*]}]
set_input_delay {*}$outside -min 0 [get_ports {age_valid age_bucket[*]}]
set_output_delay {*}$outside -max 250 [get_ports age_done]
set_output_delay {*}$outside -min 0 [get_ports age_done]

# Events
set_output_delay {*}$outside -max 450 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$outside -max 450 [get_ports evt_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_ready]

# Reset
# core_rst_n is a synchronous reset from the top's registered tree, so it
# is timed as data.
set_input_delay {*}$outside -max 250 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
