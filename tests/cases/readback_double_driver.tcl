# ----------------------------------------------------------------------------
# readback_double_driver.tcl
# Netlist with output nets joined to their old drivers
# ----------------------------------------------------------------------------

# Usage: tclsh tests/cases/readback_double_driver.tcl <good netlist> <bad netlist> <outputs>
# Bad input for readback_physical.tcl. The output driver ECO renames the
# net ahead of each new driver output_driver_net_N. For the first outputs,
# that net is joined to the port's net under the port's name, so the port's
# net has the old driver and the new one.

lassign $argv good bad count
if {$count eq "" || ![string is integer -strict $count] || $count < 1} {
  puts stderr "usage: tclsh readback_double_driver.tcl <good netlist> <bad netlist> <outputs>"
  exit 1
}
set handle [open $good r]
set text [read $handle]
close $handle

# New drivers and their ports, by the ECO's index
set drivers {}
# The driver instance is named with the same index as its input net, since
# other cells may read that net too (release 1.2's tree step moves an
# output's existing loads behind the new driver's input)
foreach {match index net port} [regexp -all -inline {output_driver_(\d+)\s+\(\.A\((output_driver_net_\d+)\),\s*\.Y\(([^)]+)\)\)} $text] {
  if {$net ne "output_driver_net_$index"} {
    continue
  }
  lappend drivers [list $index $net [string trim $port]]
}
set drivers [lsort -integer -index 0 $drivers]
if {[llength $drivers] < $count} {
  puts stderr "readback_double_driver: [llength $drivers] output drivers in $good, $count wanted"
  exit 1
}

foreach driver [lrange $drivers 0 [expr {$count - 1}]] {
  lassign $driver index net port
  # An escaped name ends at white space
  set name [expr {[string index $port 0] eq "\\" ? "$port " : $port}]
  set joined [regsub -all "\\(\\s*$net\\s*\\)" $text "($name)" text]
  if {$joined < 2} {
    puts stderr "readback_double_driver: $net has $joined connections, the old driver and the new one expected"
    exit 1
  }
  regsub -all "\n\[ \t\]*wire\[ \t\]+$net\[ \t\]*;" $text {} text
  puts "readback_double_driver: $net joined to $port, $joined connections moved"
}

set handle [open $bad w]
puts -nonewline $handle $text
close $handle
