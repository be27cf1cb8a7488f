# Bad input for readback_budgets.tcl: the descriptor budget counts from another core_clk register than sign-off's
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {@core_clk neighbour@}] [get_ports {desc_valid}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {@core_clk neighbour@}] [get_ports {desc_valid}]
