# ----------------------------------------------------------------------------
# output_drivers.tcl
# Output drivers placed at their port pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Specification section 14.4: an output's driver stands with its output pin
# within 10 um of the port pin, and gives x2 of drive for each 4 fF of load
# begun. The port buffer that placement inserted is moved to the pin and
# sized, and its placement is fixed. It is not marked dont_touch, because
# the resizer then fails to buffer a net that it loads (RSZ-3006 in run G9a).
set reach_um    10.0
set ::drive_loads {verdict_* 8.0 desc_* 2.0 apb_p* 4.0 irq 4.0 * 2.0}

proc port_load {name} {
  foreach {pattern load} $::drive_loads {
    if {[string match $pattern $name]} {
      return $load
    }
  }
}

proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set core [$block getCoreArea]
set drivers {}
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set name   [$bterm getName]
  set net    [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    utl::error FLW 980 "Output $name has no driver"
  }
  set load [port_load $name]
  set size [expr {2 * int(ceil($load / 4.0))}]
  set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 981 "No BUFx$size for output $name"
  }

  # Own buffer for the port, unless its driver is a buffer that feeds the port alone
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 1} {
    set inst [odb::dbInst_create $block $master "output_driver_$added"]
    set inner [odb::dbNet_create $block "output_driver_net_$added"]
    incr added
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  } elseif {[$inst getMaster] ne $master} {
    $inst swapMaster $master
  }

  # Next to the pin, inside the core
  lassign [pin_centre $bterm] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend drivers $bterm $inst
}

detailed_placement

set far 0
foreach {bterm inst} $drivers {
  lassign [pin_centre $bterm] px py
  set box [[$inst findITerm Y] getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)) / double($dbu)}]
  if {$distance > $reach_um} {
    puts [format "Output %s: driver %s %.1f um from its pin" [$bterm getName] [$inst getName] $distance]
    incr far
  }
  $inst setPlacementStatus FIRM
}
puts "Output drivers: [expr {[llength $drivers] / 2}] at their pins, $added added"
if {$far > 0} {
  utl::error FLW 982 "$far output drivers stand beyond $reach_um um of their pins"
}
