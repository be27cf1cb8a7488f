# ----------------------------------------------------------------------------
# resolved_sdc.tcl
# Mode SDC with the port budgets' reference pins written out
# ----------------------------------------------------------------------------

# Usage: RESOLVED_SDC_IN=<sdc> RESOLVED_ODB=<db> RESOLVED_SPEF=<spef> RESOLVED_SDC_OUT=<sdc>
#        $(ORFS) run RUN_SCRIPT=scripts/resolved_sdc.tcl CORNERS=<corner>
# The project's SDC finds the register nearest the mean clock arrival with
# procedures of the sign-off's SDC library, which chip tools do not have.
# This session reads the final database and its parasitics, then the SDC,
# and writes the constraints back with the chosen reference pins and every
# value as a number, for tools that read plain SDC.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {RESOLVED_SDC_IN RESOLVED_ODB RESOLVED_SPEF RESOLVED_SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "resolved_sdc: FAIL $name is not set"
    exit 1
  }
}

# One mode and one corner, as in a sign-off session. With a second corner
# loaded the register nearest the mean is chosen over both corners, which
# sign-off never does.
if {[llength $::env(CORNERS)] != 1} {
  puts "resolved_sdc: FAIL one corner expected, CORNERS is $::env(CORNERS)"
  exit 1
}
set view_corner $::env(CORNERS)

# Kit Liberty with open clock gates passing both edges
source [file join [file dirname [info script]] readback_liberty.tcl]
mend_clock_gates $view_corner [file join $::env(OBJECTS_DIR) liberty]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESOLVED_ODB)
read_spef $::env(RESOLVED_SPEF)

# Arrivals without parasitics would move the chosen register
source [file join [file dirname [info script]] spef_annotation.tcl]
set annotation [spef_annotation]
set unannotated [concat [dict get $annotation missing] [dict get $annotation partial]]
if {[llength $unannotated]} {
  puts "resolved_sdc: FAIL $::env(RESOLVED_SPEF) leaves [llength $unannotated] nets with a load unannotated,\
    first [lindex $unannotated 0]"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(RESOLVED_SDC_IN)

write_sdc -no_timestamp $::env(RESOLVED_SDC_OUT)

# The copy must stand alone: no procedure of the sign-off library, no file
# sourced, and one budget line at least with its reference pin
set handle [open $::env(RESOLVED_SDC_OUT)]
set text [read $handle]
close $handle
set faults {}
foreach word {source clock_arrival at_mean_arrival mean_clock_arrival} {
  if {[string first $word $text] >= 0} {
    lappend faults "names $word"
  }
}
if {![regexp -- {-reference_pin} $text]} {
  lappend faults "has no budget with a reference pin"
}
if {[llength $faults]} {
  puts "resolved_sdc: FAIL $::env(RESOLVED_SDC_OUT) [join $faults {, }]"
  exit 1
}

# Chosen registers, for the log
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "resolved_sdc: $clock at $view_corner refers to $pin"
}
puts "resolved_sdc: wrote $::env(RESOLVED_SDC_OUT)"
