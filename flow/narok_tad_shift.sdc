# ----------------------------------------------------------------------------
# narok_tad_shift.sdc
# Scan shift mode constraints, in ps and fF
# ----------------------------------------------------------------------------

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ============================================================================
# Clocks
# ============================================================================

set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name apb_clk  -period $shift_period [get_ports apb_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode: every scan flop takes SI and every clock gate is open, and the
# tester drives the resets straight from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both reset pins high while it shifts. A reset during shift
# would clear the chains, and the reset synchronisers, which no chain passes,
# are bypassed by test_mode.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have only a typical view, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 2 [all_outputs]
set_load 8 [get_ports verdict_*]
set_load 4 [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ============================================================================
# Ports
# ============================================================================

# Every port has a fifth of the shift period outside the block. Chains 0 to
# 14 and the core interfaces are timed on core_clk, chain 15 and the APB
# interface on apb_clk.
set port_budget [expr {$shift_period / 5}]

set core_inputs [get_ports {core_rst_n desc_valid desc_src_addr* desc_dst_addr* desc_src_port* desc_dst_port* desc_length*
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {desc_ready verdict_*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_inputs  [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[15]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out[15]}]

set_input_delay  {*}$core_outside -max $port_budget $core_inputs
set_input_delay  {*}$core_outside -min 0            $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0            $core_outputs

set_input_delay  {*}$apb_outside -max $port_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0            $apb_inputs
set_output_delay {*}$apb_outside -max $port_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0            $apb_outputs

# ============================================================================
# Crossings
# ============================================================================

# The request level from apb_clk enters a two-flop synchroniser on core_clk,
# and the address, direction and write data that it qualifies stay stable
# from request rise to acknowledge rise.
set core_receivers [get_cells -hierarchical {*u_request_sync*first_stage* *u_core_regs*held_*}]

# Bounded to one core_clk period, without clock latency, because the clocks
# are asynchronous
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks apb_clk] -to $core_receivers
# No hold check, because the synchroniser or the qualifying level covers it
set_false_path -hold -from [get_clocks apb_clk] -to $core_receivers

# The acknowledge, core status and interrupt levels from core_clk enter
# two-flop synchronisers on apb_clk, and the read data and error that the
# acknowledge qualifies stay stable until the next request.
set apb_receivers [get_cells -hierarchical {*u_acknowledge_sync*first_stage* *u_core_active_sync*first_stage* *u_core_ready_sync*first_stage* *u_irq_sync*first_stage* *u_apb_slave*prdata* *u_apb_slave*pslverr*}]

# Bounded to one apb_clk period, without clock latency, because the clocks
# are asynchronous
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to $apb_receivers
# No hold check, because the synchroniser or the qualifying level covers it
set_false_path -hold -from [get_clocks core_clk] -to $apb_receivers
