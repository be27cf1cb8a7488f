# ----------------------------------------------------------------------------
# trace_output_arc.tcl
# Output path of the flat block against its Liberty view
# ----------------------------------------------------------------------------

# Usage: TRACE_PORTS=<ports> TRACE_MODE=<mode> TRACE_SPEF=<spef> TRACE_LIB=<lib>
#        $(ORFS_VIEWS) run RUN_SCRIPT=scripts/trace_output_arc.tcl CORNERS=<corner>
# The session loads one corner, the SDC copy that the view was written from
# and the corner's SPEF, as the abstract step does. For each port it reports
# the driver's delay at the net's load, the wire from the driver to the pin,
# and the view's clock-to-output table at the port's own load.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {TRACE_PORTS TRACE_MODE TRACE_SPEF TRACE_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "trace_output_arc: FAIL $name is not set"
    exit 1
  }
}
if {[llength $::env(CORNERS)] != 1} {
  puts "trace_output_arc: FAIL one corner expected, CORNERS is $::env(CORNERS)"
  exit 1
}

load_design 6_final.odb views_$::env(TRACE_MODE).sdc
read_spef $::env(TRACE_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_parasitic_annotation -report_unannotated

# ============================================================================
# View tables
# ============================================================================

# Clock-to-output tables of one output pin of the view, as
# {rise|fall {index_1 index_2 values}}
set handle [open $::env(TRACE_LIB)]
set liberty [read $handle]
close $handle

proc view_tables {port} {
  set start [string first "pin(\"$port\")" $::liberty]
  if {$start < 0} {
    puts "trace_output_arc: FAIL no pin $port in the view"
    exit 1
  }
  set end [string first "pin(" $::liberty [expr {$start + 4}]]
  set text [string range $::liberty $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {capacitance : ([0-9.]+);} $text -> pin_cap]} {
    puts "trace_output_arc: FAIL no capacitance on pin $port of the view"
    exit 1
  }
  set tables [dict create capacitance $pin_cap]
  foreach kind {cell_rise cell_fall rise_transition fall_transition} {
    set at [string first "${kind}(" $text]
    set index_at [string first {index_1("} $text $at]
    set values_at [string first {values("} $text $at]
    if {$at < 0 || $index_at < 0 || $values_at < 0} {
      puts "trace_output_arc: FAIL no $kind table on pin $port of the view"
      exit 1
    }
    set index  [string range $text [expr {$index_at + 9}] [expr {[string first {"} $text [expr {$index_at + 9}]] - 1}]]
    set values [string range $text [expr {$values_at + 8}] [expr {[string first {"} $text [expr {$values_at + 8}]] - 1}]]
    dict set tables $kind [list [string map {, " "} $index] [string map {, " "} $values]]
  }
  return $tables
}

# Linear interpolation, and extrapolation beyond either end
proc interpolate {index values at} {
  set last [expr {[llength $index] - 1}]
  set low 0
  while {$low < $last - 1 && $at > [lindex $index [expr {$low + 1}]]} {
    incr low
  }
  set x0 [lindex $index $low]
  set x1 [lindex $index [expr {$low + 1}]]
  set y0 [lindex $values $low]
  set y1 [lindex $values [expr {$low + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# ============================================================================
# Flat paths
# ============================================================================

foreach port_name $::env(TRACE_PORTS) {
  set port [get_ports $port_name]
  set driver ""
  foreach iterm [[[[ord::get_db_block] findBTerm $port_name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq ""} {
    puts "trace_output_arc: FAIL no driver for $port_name"
    exit 1
  }
  set net [get_nets -of_objects $driver]
  set cell [get_property $driver full_name]
  set load_ff [expr {[sta::port_ext_pin_cap $port max] * 1e15}]

  puts "\n=== $port_name at $::env(CORNERS), driver $cell ([get_property [get_cells -of_objects $driver] ref_name]), port load [format %.2f $load_ff] fF"
  report_net -digits 3 [get_full_name $net]
  foreach kind {rise fall} {
    report_checks -${kind}_to $port -path_delay max -fields {slew cap input_pins} -digits 2
  }
  set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  report_dcalc -from [lindex $inputs 0] -to $driver -max -digits 3

}

# ============================================================================
# Without the derates, against the view
# ============================================================================

# write_timing_model leaves the derates out, so the view is compared with
# the nominal path. The view's clock-to-output is a table over load, and its
# output pin carries a capacitance of its own that adds to the port's load.
unset_timing_derate
foreach port_name $::env(TRACE_PORTS) {
  set port [get_ports $port_name]
  set load_ff [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  puts "\n=== $port_name at $::env(CORNERS) without derates"
  foreach kind {rise fall} {
    report_checks -${kind}_to $port -path_delay max -fields {slew cap} -digits 2
  }
  set tables [view_tables $port_name]
  set pin_cap [dict get $tables capacitance]
  puts [format "view pin capacitance %.3f fF" $pin_cap]
  foreach kind {cell_rise cell_fall rise_transition fall_transition} {
    lassign [dict get $tables $kind] index values
    puts "view $kind index (fF) $index"
    puts "view $kind values (ps) $values"
    puts [format "view %-15s at %.2f fF: %8.2f ps   at %.2f fF: %8.2f ps" $kind \
      $load_ff [interpolate $index $values $load_ff] \
      [expr {$load_ff + $pin_cap}] [interpolate $index $values [expr {$load_ff + $pin_cap}]]]
  }
}
