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

# Kit Liberty with open clock gates passing both edges
source [file join [file dirname [info script]] readback_liberty.tcl]
mend_clock_gates $corner [file join $::env(OBJECTS_DIR) liberty]

# The SDC copy that the view was written from
load_design 6_final.odb views_$::env(READBACK_MODE).sdc
read_spef $::env(READBACK_SPEF)

source [file join [file dirname [info script]] spef_annotation.tcl]
set annotation [spef_annotation]
set unannotated [concat [dict get $annotation missing] [dict get $annotation partial]]
if {[llength $unannotated]} {
  puts "readback_flat: FAIL [llength $unannotated] nets with a load have no parasitics, first [lindex $unannotated 0]"
  exit 1
}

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

# Ports without a figure, with the value that the mode holds them at and,
# for an input, the count of cell pins and outputs that read its net
set block [ord::get_db_block]
set idle {}
foreach object [get_ports *] {
  set port [get_full_name $object]
  if {![dict exists $nominal $port] || [dict size [dict get $nominal $port]] > 1} {
    continue
  }
  set value [sta::pin_sim_logic_value [sta::get_port_pin $object]]
  set readers 0
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr readers
      }
    }
  }
  dict set idle $port [list constant $value readers $readers]
}

set handle [open $::env(READBACK_FIGURES) w]
puts $handle [list corner $corner mode $::env(READBACK_MODE) clocks $clocks loads $loads \
  mean_arrival $mean_arrival figures $nominal signoff $signoff idle $idle]
close $handle
puts "readback_flat: [dict size $nominal] ports measured at $corner, [dict size $idle] without a figure,\
  mean clock arrival $mean_arrival ps, written $::env(READBACK_FIGURES)"
