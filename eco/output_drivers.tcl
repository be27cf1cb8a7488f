# ----------------------------------------------------------------------------
# output_drivers.tcl
# Output drivers at their pins, on the release 1.0 database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# ============================================================================
# Outputs and their drivers
# ============================================================================

# An output's driver must stand with its output pin within reach_um of the
# port pin, measured centre to centre along both axes. The core begins
# 2.16 um inside the die, so the first rows lie within reach of every pin.
set reach_um 10.0

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [box_centre [lindex [$bpin getBoxes] 0]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

set far_ports {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net    [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    utl::error FLW 970 "Output [$bterm getName] has no driver"
  }
  set distance [distance_um [port_centre $bterm] [box_centre [$driver getBBox]]]
  puts [format "Output %-18s driver %-40s %-22s %7.1f um" [$bterm getName] \
    [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $distance]
  if {$distance > $reach_um} {
    lappend far_ports $bterm
  }
}
puts "Outputs driven from beyond $reach_um um: [llength $far_ports]"

# ============================================================================
# Free sites near each pin
# ============================================================================

# Fillers count as free. A new driver keeps a free site on either side, so
# that no neighbour's pin loses its access point (DRT-1231 in run E9).
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend rows [list $row $x $y [[$row getSite] getWidth] [[$row getSite] getHeight] [$row getSiteCount]]
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Fillers by the lower edge of their row, for the ones that give way
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[is_filler $inst]} {
    lappend fillers_at([$box yMin]) $inst
  } else {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Occupied spans of the rows near the pins, by row index
proc occupied_spans {row_index} {
  global rows taken spans
  if {[info exists spans($row_index)]} {
    return $spans($row_index)
  }
  lassign [lindex $rows $row_index] row x0 y0 site_width height count
  set y1 [expr {$y0 + $height}]
  set found {}
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 && $by1 > $y0} {
      lappend found [list $bx0 $bx1]
    }
  }
  set spans($row_index) $found
  return $found
}

proc span_free {row_index x0 x1} {
  foreach span [occupied_spans $row_index] {
    lassign $span s0 s1
    if {$s0 < $x1 && $s1 > $x0} {
      return 0
    }
  }
  return 1
}

# Site of a new driver of the given master nearest the port pin, as
# {distance row_index x}. Distance counts from the output pin's centre.
proc nearest_site {master pin} {
  global rows dbu reach_um
  lassign $pin px py
  set reach [expr {round($reach_um * $dbu)}]
  set width [$master getWidth]
  set output_box [[$master findMTerm Y] getBBox]
  lassign [box_centre $output_box] ox oy
  set best {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row x0 y0 site_width height count
    if {abs($y0 + $height / 2 - $py) > $reach} {
      continue
    }
    set pin_y [expr {[$row getOrient] eq "MX" ? $y0 + $height - $oy : $y0 + $oy}]
    set first [expr {max(1, ($px - $reach - $x0) / $site_width)}]
    set last  [expr {min($count - $width / $site_width - 1, ($px + $reach - $x0) / $site_width)}]
    for {set site $first} {$site <= $last} {incr site} {
      set x [expr {$x0 + $site * $site_width}]
      set distance [distance_um [list [expr {$x + $ox}] $pin_y] $pin]
      if {$distance > $reach_um || ([llength $best] && $distance >= [lindex $best 0])} {
        continue
      }
      if {[span_free $index [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]} {
        set best [list $distance $index $x]
      }
    }
  }
  return $best
}

# ============================================================================
# New drivers
# ============================================================================

# The driver is sized for the port's load: x2 drive for each 4 fF begun,
# so BUFx2 for 2 and 4 fF and BUFx4 for the verdict's 8 fF.
set library [ord::get_db]
proc driver_master {port_name} {
  set load_ff [expr {round([sta::port_ext_pin_cap [get_ports $port_name] max] * 1e17) / 100.0}]
  set drive [expr {2 * max(1, int(ceil($load_ff / 4.0)))}]
  set master [$::library findMaster "BUFx${drive}_ASAP7_75t_R"]
  if {$master eq "NULL"} {
    utl::error FLW 978 "No BUFx${drive}_ASAP7_75t_R for the $load_ff fF of $port_name"
  }
  return [list $master $load_ff]
}

# The incremental route runs with the flow's global-route settings, and
# no new guide may cross a macro. Over a macro only M5 and up are free, and
# guides of scan_out[4] and scan_out[5] over lane 1's macros left 9 V5
# spacing markers that 60 router iterations did not clear (run E12a), where
# the release's route ran those nets above the macros. Obstructions on M5 to
# M7 over each macro and its halo steer the new guides, and are removed
# before the detailed route.
source $::env(FASTROUTE_TCL)
set halo [expr {round(2.0 * $dbu)}]
set steering {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach layer_name {M5 M6 M7} {
      lappend steering [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
}
global_route -start_incremental

set rerouted {}
set index 0
foreach bterm $far_ports {
  set port_name [$bterm getName]
  lassign [driver_master $port_name] master load_ff
  set site [nearest_site $master [port_centre $bterm]]
  if {![llength $site]} {
    utl::error FLW 971 "No free site within $reach_um um of output $port_name"
  }
  lassign $site distance row_index x
  lassign [lindex $rows $row_index] row x0 y0 site_width height count

  # Fillers under the new driver give way
  set x1 [expr {$x + [$master getWidth]}]
  set kept {}
  foreach inst [expr {[info exists fillers_at($y0)] ? $fillers_at($y0) : {}}] {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x} {
      odb::dbInst_destroy $inst
    } else {
      lappend kept $inst
    }
  }
  set fillers_at($y0) $kept

  set driver [odb::dbInst_create $block $master "output_driver_$index"]
  $driver setOrient [$row getOrient]
  $driver setLocation $x $y0
  $driver setPlacementStatus PLACED
  lappend taken [list $x $y0 $x1 [expr {$y0 + $height}]]
  unset -nocomplain ::spans($row_index)

  # The port's net keeps the port's name, as the netlist writer names it
  # after the port, and the net ahead of the driver takes a new one.
  set net [$bterm getNet]
  $net rename "output_driver_net_$index"
  set outer [odb::dbNet_create $block $port_name]
  $bterm disconnect
  $bterm connect $outer
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $outer
  lappend rerouted $net $outer

  puts [format "Driver %-18s %-20s %5.1f fF  at %7.1f um from its pin" $port_name [$master getName] $load_ff $distance]
  incr index
}
puts "Output drivers added: $index"

# Gaps left beside the new drivers get fillers of the neighbours' flavour
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement

# ============================================================================
# Route
# ============================================================================

# Only the port nets that changed lose their wires
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets routed again: [llength $rerouted]"
global_route -end_incremental
foreach obstruction $steering {
  odb::dbObstruction_destroy $obstruction
}

# As in the release's own ECO, every wire is judged at the technology's
# spacing, not at the tree's double-spacing rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Nets taken off the non-default rule: $ndr_nets"

# The fillers are lifted for the route and put back in their places after
# it, as in the flow, where they come after routing. With them in place the
# router twice found no access point on the SE pin of a scan flop far from
# any change (DRT-1231, run E12a).
set lifted {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lassign [$inst getLocation] x y
    lappend lifted [list [$inst getName] [$inst getMaster] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "Fillers lifted: [llength $lifted]"

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch, and can leave markers on a rerouted net. The
# nets of that pin's cell, or the nets named by the markers, then lose their
# wires and the route runs again.
set drc_report $::env(REPORTS_DIR)/5_2_route_drc.rpt
set attempts 3
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  file delete -force $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0 || $attempt == $attempts} {
      utl::error FLW 972 "ECO route stopped: $message"
    }
    set nets {}
    foreach {line pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 979 "ECO route: no cell for pin $pin"
      }
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
    }
  } else {
    # The count is the router's last, and its report's when it wrote one
    set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
    if {[llength $counts] == 0} {
      utl::error FLW 973 "ECO route: no violation count in the router's output"
    }
    set markers [lindex $counts end]
    set names {}
    if {[file exists $drc_report]} {
      set handle [open $drc_report]
      set report [read $handle]
      close $handle
      set markers [expr {max($markers, [regexp -all {violation type:} $report])}]
      set names [lsort -unique [regexp -all -inline {net:\S+} $report]]
    }
    puts "ECO route markers: $markers"
    if {$markers == 0} {
      break
    }
    if {$attempt == $attempts || [llength $names] == 0} {
      utl::error FLW 974 "ECO route left $markers markers, see $drc_report"
    }
    set nets [lmap name $names {$block findNet [string range $name 4 end]}]
  }
  set cleared 0
  foreach net $nets {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO route attempt $attempt ended ([expr {$failed ? $message : "markers"}]), $cleared nets routed again"
}
foreach entry $lifted {
  lassign $entry name master x y orient status
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
puts "Fillers put back: [llength $lifted]"
global_connect
check_placement

# Every output now meets the reach
set misses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [net_driver [$bterm getNet]]
    set distance [distance_um [port_centre $bterm] [box_centre [$driver getBBox]]]
    if {$distance > $reach_um} {
      lappend misses [format "%s %.1f um" [$bterm getName] $distance]
    }
  }
}
if {[llength $misses]} {
  utl::error FLW 975 "Outputs still driven from beyond $reach_um um: [join $misses {, }]"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
