# ----------------------------------------------------------------------------
# floorplan_driver_moved.tcl
# Final database with one output driver out of reach
# ----------------------------------------------------------------------------

# Usage: CASE_ODB=<final database> CASE_DIR=<folder> openroad -exit floorplan_driver_moved.tcl
# Bad input for check_floorplan.tcl. The driver of verdict_valid is moved
# 30 um up into the core and the copy is written as CASE_DIR/6_final.odb,
# so that the check takes it for a final database. The new place need not
# be legal.

foreach name {CASE_ODB CASE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "floorplan_driver_moved: $name is not set"
    exit 1
  }
}

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set port_name verdict_valid
set shift_um  30.0

set bterm [$block findBTerm $port_name]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  puts stderr "floorplan_driver_moved: no net on $port_name in $::env(CASE_ODB)"
  exit 1
}
set driver ""
foreach iterm [[$bterm getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
    break
  }
}
if {$driver eq ""} {
  puts stderr "floorplan_driver_moved: $port_name has no driver"
  exit 1
}

# Verdict pins stand on the bottom edge, so up is into the core. The tree
# step leaves the driver FIRM, which odb does not move.
set status [$driver getPlacementStatus]
$driver setPlacementStatus PLACED
lassign [$driver getLocation] x y
$driver setLocation $x [expr {$y + round($shift_um * $dbu)}]
$driver setPlacementStatus $status
puts [format "floorplan_driver_moved: %s of %s moved %.1f um up" [$driver getName] $port_name $shift_um]

file mkdir $::env(CASE_DIR)
write_db [file join $::env(CASE_DIR) 6_final.odb]
