# Refusal slack case: a period that leaves no 40 ps on any path
create_clock -name core_clk -period 120 [get_ports core_clk]
