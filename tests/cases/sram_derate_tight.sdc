# SRAM derate case: a period that the typical view meets and the corner ratio does not
create_clock -name core_clk -period 320 [get_ports core_clk]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
