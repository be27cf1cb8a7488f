# ----------------------------------------------------------------------------
# spef_readback.tcl
# SPEF view read back onto the final netlist
# ----------------------------------------------------------------------------

# Usage: SPEF_FILE=<spef> SPEF_NETLIST=<v> SPEF_DESIGN=<top> SPEF_LIBS=<libs>
#        SPEF_REPORT=<file> sta -no_splash -exit scripts/spef_readback.tcl

proc fail {message} {
  puts "spef_readback: FAIL $message"
  exit 1
}

foreach name {SPEF_FILE SPEF_NETLIST SPEF_DESIGN SPEF_LIBS SPEF_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(SPEF_FILE) $::env(SPEF_NETLIST) $::env(SPEF_LIBS)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# ============================================================================
# Netlist and libraries
# ============================================================================

# The kit's Liberty has timing groups on output pins, which are ignored
suppress_msg 1212
foreach lib $::env(SPEF_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "read_liberty $lib: $message"
  }
}
if {[catch {read_verilog $::env(SPEF_NETLIST); link_design $::env(SPEF_DESIGN)} message]} {
  fail "netlist does not link: $message"
}

# ============================================================================
# Parasitics
# ============================================================================

# Every message of the reader counts, a warning of a net or pin that is not
# found included
sta::redirect_string_begin
set status [catch {read_spef $::env(SPEF_FILE)} message]
set messages [sta::redirect_string_end]
set warnings [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
if {$status} {
  lappend warnings $message
}

set handle [open $::env(SPEF_FILE) r]
set spef_nets 0
while {[gets $handle line] >= 0} {
  if {[string match {[*]D_NET *} $line]} {
    incr spef_nets
  }
}
close $handle

source [file join [file dirname [info script]] spef_annotation.tcl]
if {[catch {spef_annotation} annotation]} {
  fail $annotation
}
set unloaded  [dict get $annotation unloaded]
set missing   [dict get $annotation missing]
set partial   [dict get $annotation partial]
set annotated [dict get $annotation annotated]

# ============================================================================
# Result
# ============================================================================

set lines {}
lappend lines "SPEF read-back of $::env(SPEF_FILE)"
lappend lines "netlist      $::env(SPEF_NETLIST), [llength [get_cells *]] instances"
lappend lines "nets         [dict get $annotation loaded] with a driver and a load, $spef_nets in the SPEF"
lappend lines "annotated    $annotated"
lappend lines "drivers without a load, not annotated: [llength $unloaded]"
foreach pin [lrange $unloaded 0 4] {
  lappend lines "  $pin"
}
lappend lines "nets with a load, not annotated: [llength $missing], in part: [llength $partial]"
foreach pin [lrange [concat $missing $partial] 0 19] {
  lappend lines "  $pin"
}
lappend lines "reader messages [llength $warnings]"
foreach warning [lrange $warnings 0 19] {
  lappend lines "  $warning"
}
set verdict [expr {[llength $missing] || [llength $partial] || [llength $warnings] || $annotated <= 0 ? "FAIL" : "PASS"}]
lappend lines "spef_readback: $verdict $annotated nets annotated, [llength $missing] with a load not annotated,\
  [llength $partial] in part, [llength $warnings] reader messages"

set text [join $lines \n]
puts $text
set handle [open $::env(SPEF_REPORT) w]
puts $handle $text
close $handle

if {$verdict eq "FAIL"} {
  exit 1
}
