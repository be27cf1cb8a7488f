# Bad input for readback_budgets.tcl: the descriptor budget 3 ps later than sign-off's, from the same register
create_clock -name core_clk -period 889.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
create_clock -name apb_clk -period 10000.0000 [get_ports {apb_clk}]
set_propagated_clock [get_clocks {apb_clk}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {u_apb_slave/request_write_data[9]$_DFFE_PP_/CLK}] [get_ports {apb_psel}]
set_input_delay 5000.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {u_apb_slave/request_write_data[9]$_DFFE_PP_/CLK}] [get_ports {apb_psel}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_lane1/u_clear_queue/entry_mask[1][11]$_SDFFCE_PN0P_/CLK}] [get_ports {desc_valid}]
set_input_delay 403.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_lane1/u_clear_queue/entry_mask[1][11]$_SDFFCE_PN0P_/CLK}] [get_ports {desc_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
