# ----------------------------------------------------------------------------
# narok_tad.sdc
# Functional mode constraints, in ps and fF
# ----------------------------------------------------------------------------

# The flow reads this file again after the clock tree with clock_tree_built
# set, and the port budgets then follow the built tree.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ============================================================================
# Clocks
# ============================================================================

set core_period 889
set apb_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds scan shift off and takes the resets through their
# synchronisers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Descriptor and verdict, core_clk
# ============================================================================

set descriptor_inputs [get_ports {desc_valid desc_src_addr* desc_dst_addr* desc_src_port* desc_dst_port* desc_length*}]

set_input_delay  {*}$core_outside -max 400 $descriptor_inputs
set_input_delay  {*}$core_outside -min 0   $descriptor_inputs
set_output_delay {*}$core_outside -max 400 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0   [get_ports desc_ready]

set_output_delay {*}$core_outside -max 445 [get_ports verdict_*]
set_output_delay {*}$core_outside -min 0   [get_ports verdict_*]

# ============================================================================
# APB and interrupt, apb_clk
# ============================================================================

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ============================================================================
# Scan ports
# ============================================================================

# Chains 0 to 14 shift on core_clk and chain 15 on apb_clk. Each port has a
# fifth of its clock's period outside the block.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_outside -max [expr {$core_period / 5}] $core_scan_in
set_input_delay  {*}$core_outside -min 0                         $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_period / 5}] $core_scan_out
set_output_delay {*}$core_outside -min 0                         $core_scan_out

set_input_delay  {*}$apb_outside -max [expr {$apb_period / 5}] [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_outside -min 0                        [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max [expr {$apb_period / 5}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0                        [get_ports {scan_out[15]}]

# ============================================================================
# Resets
# ============================================================================

# The raw resets are asynchronous and reach only their synchronisers, whose
# second stage samples the pin as well. Each pin gets an arrival at its own
# clock only so that the bounds below reach the first stage, because OpenSTA
# times no path from a pin without one.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk  [get_ports apb_rst_n]

# Bounded to one core_clk period, because the pin is asynchronous
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check, because the synchroniser resolves a late edge
set_false_path -hold -from [get_ports core_rst_n]

# Bounded to one apb_clk period, because the pin is asynchronous
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# No hold check, because the synchroniser resolves a late edge
set_false_path -hold -from [get_ports apb_rst_n]

# ============================================================================
# Crossings
# ============================================================================

# The request level from apb_clk enters a two-flop synchroniser on core_clk,
# and the address, direction and write data that it qualifies stay stable
# from request rise to acknowledge rise.
set core_receivers [get_cells -hierarchical {*u_request_sync*first_stage* *u_core_regs*held_*}]

# Bounded to one core_clk period, without clock latency, because the clocks
# are asynchronous
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to $core_receivers
# No hold check, because the synchroniser or the qualifying level covers it
set_false_path -hold -from [get_clocks apb_clk] -to $core_receivers

# The acknowledge, core status and interrupt levels from core_clk enter
# two-flop synchronisers on apb_clk, and the read data and error that the
# acknowledge qualifies stay stable until the next request.
set apb_receivers [get_cells -hierarchical {*u_acknowledge_sync*first_stage* *u_core_active_sync*first_stage* *u_core_ready_sync*first_stage* *u_irq_sync*first_stage* *u_apb_slave*prdata* *u_apb_slave*pslverr*}]

# Bounded to one apb_clk period, without clock latency, because the clocks
# are asynchronous
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks core_clk] -to $apb_receivers
# No hold check, because the synchroniser or the qualifying level covers it
set_false_path -hold -from [get_clocks core_clk] -to $apb_receivers
