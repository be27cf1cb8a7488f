# Bad input for resolved_sdc.tcl: a clock and no port budget
create_clock -name core_clk -period 889 [get_ports core_clk]
