# Bad input for readback_budgets.tcl: the descriptor budget 3 ps later than sign-off's, from the same register
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {@core_clk reference@}] [get_ports {desc_valid}]
set_input_delay 403.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {@core_clk reference@}] [get_ports {desc_valid}]
