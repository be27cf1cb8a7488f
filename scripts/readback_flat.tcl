# ----------------------------------------------------------------------------
# readback_flat.tcl
# Flat block's port timing for the Liberty read-back
# ----------------------------------------------------------------------------

# Usage: READBACK_MODE=<mode> READBACK_SPEF=<spef> READBACK_FIGURES=<file>
#        $(ORFS) run RUN_SCRIPT=scripts/readback_flat.tcl CORNERS=<corner>
# The session loads one corner and the SDC copy that the view was written
# from, so that its figures are those that write_timing_model saw.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {READBACK_MODE READBACK_SPEF READBACK_FIGURES} {
  if {![info exists ::env($name)]} {
    puts "readback_flat: FAIL $name is not set"
    exit 1
  }
}
if {[llength $::env(CORNERS)] != 1} {
  puts "readback_flat: FAIL one corner expected, CORNERS is $::env(CORNERS)"
  exit 1
}
set corner $::env(CORNERS)

# The SDC copy that the view was written from
load_design 6_final.odb views_$::env(READBACK_MODE).sdc
read_spef $::env(READBACK_SPEF)

# As in the abstract step
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

source [file join [file dirname [info script]] readback_figures.tcl]

# Loads of the outputs, for the model session
set loads {}
foreach port [get_ports -filter "direction == output"] {
  dict set loads [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
}

# Period, and the mean arrival at the registers that the port budgets count
# from, with the sign-off derates
set clocks {}
set mean_arrival {}
foreach clock [all_clocks] {
  dict set clocks [get_name $clock] [expr {[get_property $clock period]}]
  dict set mean_arrival [get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]
}

# write_timing_model leaves the SDC's timing derates out, so the view is
# checked against the nominal figures, and the derated ones of sign-off give
# the margin that the view leaves to the chip.
set signoff [port_figures]
unset_timing_derate
set nominal [port_figures]

set handle [open $::env(READBACK_FIGURES) w]
puts $handle [list corner $corner mode $::env(READBACK_MODE) clocks $clocks loads $loads \
  mean_arrival $mean_arrival figures $nominal signoff $signoff]
close $handle
puts "readback_flat: [dict size $nominal] ports measured at $corner, mean clock arrival $mean_arrival ps, written $::env(READBACK_FIGURES)"
