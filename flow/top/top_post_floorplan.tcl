# Top hook after the floorplan: scan flops

# Remove the exceptions that name registers, replace the flops, and apply
# the exceptions again to the new registers. Rebuilt instances would
# otherwise leave them with an empty -from list.
set core_period 1120
set core_responses [get_cells {u_reg_core.core_ack* u_reg_core.core_rdata*}]
unset_path_exceptions -from $core_responses -to [get_clocks reg_clk]
unset_path_exceptions -hold -from $core_responses -to [get_clocks reg_clk]

source [file join $::env(TOP_DIR) .. scripts scan_replace.tcl]

source constraints/sav_top_responses.sdc
