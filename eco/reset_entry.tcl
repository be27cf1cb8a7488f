# ----------------------------------------------------------------------------
# reset_entry.tcl
# Reset entry ECO on the release 1.3 database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_1_grt.sdc

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set library [ord::get_db]
set_propagated_clock [all_clocks]

# ============================================================================
# Start database
# ============================================================================

# Names of the database escape brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1000 "No cell $name in the start database"
  }
  return $inst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc port_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synchronised reset, from the second synchroniser stage through the
# test-mode bypass to the first net with more than one load. Release 1.3's
# ECO binds the same net as the core's rst_n.
proc reset_root {sync} {
  set net [[[find_inst "$sync.second_stage\$_DFF_P_"] findITerm QN] getNet]
  for {set step 0} {[llength [net_loads $net]] == 1} {incr step} {
    if {$step > 3} {
      utl::error FLW 1001 "No reset net after $sync"
    }
    set net [[output_iterm [[lindex [net_loads $net] 0] getInst]] getNet]
  }
  return $net
}

# The root and every net behind buffers of it, which carry the same level
proc reset_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [net_loads [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return $nets
}

# The reset net whose driver stands nearest a point
proc nearest_reset {nets point} {
  set best ""
  foreach net $nets {
    set driver [net_driver $net]
    set here [distance [centre [$driver getInst]] $point]
    if {$best eq "" || $here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  return $best
}

# An output port's driver, which release 1.1's ECO put next to its pin
proc port_driver {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1002 "No port $name"
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 1003 "Port $name is not driven by a buffer"
  }
  return [$driver getInst]
}

set core_root [reset_root u_core_reset_sync]
set apb_root  [reset_root u_apb_reset_sync]
puts "Core reset net: [$core_root getName], [llength [net_loads $core_root]] loads"
puts "APB reset net: [$apb_root getName], [llength [net_loads $apb_root]] loads"

# The incremental route starts ahead of the edits. Obstructions on M5 to M7
# over each macro and its halo keep new guides off the macros, as in the
# earlier ECOs.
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

# ============================================================================
# Gates
# ============================================================================

set gate_master [$library findMaster AND2x2_ASAP7_75t_R]
set tap_master  [$library findMaster BUFx4f_ASAP7_75t_R]
set new_cells {}
set new_nets  {}
set targets   [dict create]

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 1004 "Net $name exists already"
  }
  lappend ::new_nets $net
  return $net
}

proc new_cell {master name} {
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1005 "Cell $name exists already"
  }
  lappend ::new_cells $inst
  return $inst
}

# The port's driver reads the register's level through an AND with the
# reset, placed next to the driver
proc gate_port {port name reset} {
  set driver [port_driver $port]
  set input [$driver findITerm A]
  set level [$input getNet]
  set gate [new_cell $::gate_master $name]
  set gated [new_net "${name}_net"]
  [$gate findITerm A] connect $level
  [$gate findITerm B] connect $reset
  [$gate findITerm Y] connect $gated
  $input disconnect
  $input connect $gated
  dict set ::targets [$gate getName] [centre $driver]
  return $gate
}

# desc_ready, from the core reset net nearest its driver
set ready_point [centre [port_driver desc_ready]]
set core_tap [nearest_reset [reset_nets $core_root] $ready_point]
gate_port desc_ready u_ingress/entry_ready_gate $core_tap
puts "desc_ready gated by [$core_tap getName], driven [format %.1f [expr {[distance [centre [[net_driver $core_tap] getInst]] $ready_point] / double($dbu)}]] um away"

# The APB answer. Its 34 gates take the reset in groups of up to 12 along
# the pins, each group behind a tap buffer of its own on the APB reset net.
set answer_ports {apb_pready apb_pslverr}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend answer_ports "apb_prdata\[$bit\]"
}
set apb_nets [reset_nets $apb_root]
set ordered [lsort -integer -index 1 [lmap port $answer_ports {
  lassign [port_centre [$block findBTerm $port]] px py
  list $port [expr {$px + $py}]
}]]
set groups [expr {([llength $ordered] + 11) / 12}]
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $ordered [expr {$group * 12}] [expr {$group * 12 + 11}]]
  set points [lmap member $members {centre [port_driver [lindex $member 0]]}]
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set point [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  set source [nearest_reset $apb_nets $point]
  set tap [new_cell $tap_master "u_apb_slave/entry_reset_tap_$group"]
  set tapped [new_net "u_apb_slave/entry_reset_tap_${group}_net"]
  [$tap findITerm A] connect $source
  [$tap findITerm Y] connect $tapped
  dict set targets [$tap getName] $point
  foreach member $members {
    set port [lindex $member 0]
    set suffix [string map {apb_ "" [ _ ] ""} $port]
    gate_port $port "u_apb_slave/entry_answer_gate_$suffix" $tapped
  }
  puts "APB answer group $group: [llength $members] gates behind a tap on [$source getName]"
}

# Every new net has one driver and at least one load
foreach net $new_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  if {$drivers != 1 || [llength [$net getITerms]] < 2} {
    utl::error FLW 1006 "Net [$net getName] has $drivers drivers and [llength [$net getITerms]] pins"
  }
}

# ============================================================================
# Placement
# ============================================================================

# Fillers go, and come back after the repair. Every start cell is locked
# and only the added ones are legalised, a site apart.
remove_fillers
set new_set [dict create]
foreach inst $new_cells {
  dict set new_set [$inst getName] 1
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach cell [get_cells -hierarchical *] {
  set timing_cell([[sta::sta_to_db_inst $cell] getName]) $cell
}
set padded [lmap inst $new_cells {set timing_cell([$inst getName])}]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $new_cells {
  incr moved [expr {[distance [centre $inst] [dict get $targets [$inst getName]]] > 10 * $dbu}]
}
puts "Cells added: [llength $new_cells], of which $moved stand more than 10 um from their start point"

# ============================================================================
# Route
# ============================================================================

# Every net with a new or rewired pin loses its wires and is routed again,
# the rest keep theirs. The tree's non-default rule is taken off, as in the
# earlier ECOs, so that every wire is judged at the technology's spacing.
set rerouted [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets routed again: [dict size $rerouted]"

global_route -end_incremental
foreach obstruction $steering {
  odb::dbObstruction_destroy $obstruction
}

set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Nets taken off the non-default rule: $ndr_nets"

# The router can stop on a pin without an access point (DRT-1231) or leave
# markers. The nets of that pin's cell, or those that the markers name,
# then lose their wires and the route runs again.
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
      utl::error FLW 1007 "ECO route stopped: $message"
    }
    set nets {}
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 1008 "ECO route: no cell for pin $pin"
      }
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
    }
  } else {
    set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
    if {[llength $counts] == 0} {
      utl::error FLW 1009 "ECO route: no violation count in the router's output"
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
      utl::error FLW 1010 "ECO route left $markers markers, see $drc_report"
    }
    set nets [lmap name $names {$block findNet [string range $name 4 end]}]
  }
  set cleared 0
  foreach net $nets {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set rerouted [$net getName] $net
      incr cleared
    }
  }
  puts "ECO route attempt $attempt ended ([expr {$failed ? $message : "markers"}]), $cleared nets routed again"
}
global_connect
puts "ECO nets routed again in all: [dict size $rerouted]"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
