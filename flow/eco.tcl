# ----------------------------------------------------------------------------
# eco.tcl
# Port buffers and timing ECO on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Delay cells serve hold repair, as in the tree step
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

# Parasitics come from a separate extraction session (extract.tcl), because
# extract_parasitics drops the router's patches from the database in memory.
# Scan ports stay free here as in the rest of the flow, so shift paths are
# repaired with the functional ones.
read_spef $::env(RESULTS_DIR)/5_2_route.spef

proc report_slack {label} {
  puts [format "%-22s setup %8.2f ps  tns %9.2f ps  hold %8.2f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

report_slack "routed"

# ============================================================================
# Incremental changes
# ============================================================================

# Changes are placed and routed incrementally. Nets of new, resized or
# moved cells lose their wires and are routed again, the rest stay as they
# are.
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

# Nets of new, resized or moved cells, and of every cell within
# neighbour_um of one. A reach of 2 um sent 6,944 nets to the router for 299
# cells in run E9, which then did not converge, so only the changed cells'
# nets are routed again. A neighbour's pin left without an access point
# (DRT-1231) is handled by the retry below.
set neighbour_um 0.0

proc changed_nets {before} {
  set dbu    [$::block getDbUnitsPerMicron]
  set reach  [expr {round($::neighbour_um * $dbu)}]
  set bin    [expr {10 * $dbu}]
  set changed {}
  array set bins {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set box  [$inst getBBox]
    lappend bins([expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]) $inst
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }

  set touched [dict create]
  foreach inst $changed {
    dict set touched [$inst getName] $inst
  }
  set searched [expr {$::neighbour_um > 0 ? $changed : {}}]
  foreach inst $searched {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![info exists bins($bx,$by)]} {
          continue
        }
        foreach other $bins($bx,$by) {
          set other_box [$other getBBox]
          if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
            dict set touched [$other getName] $other
          }
        }
      }
    }
  }

  set nets [dict create]
  foreach inst [dict values $touched] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "ECO cells changed: [llength $changed], with neighbours: [dict size $touched]"
  return [dict values $nets]
}

# ============================================================================
# Port buffers
# ============================================================================

# Every signal port meets a buffer of its own. Scan ports that the stitching
# joined to a flop directly, or whose buffer repair removed, get one here,
# placed at the port.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  # A hold repair delay cell is a buffer too, and counts as the port's own
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      set bare 1
    }
  }
  if {$bare} {
    lappend bare_ports $bterm
  }
}

proc buffer_port {bterm index} {
  set net    [$bterm getNet]
  set buffer [odb::dbInst_create $::block $::port_master "port_buffer_$index"]
  set inner  [odb::dbNet_create $::block "port_net_$index"]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
}

# ============================================================================
# Timing repair
# ============================================================================

set setup_violated [expr {[sta::worst_slack_cmd max] < 0}]
set hold_violated  [expr {[sta::worst_slack_cmd min] < 0}]
puts "Ports without a buffer: [llength $bare_ports]"
if {!$setup_violated && !$hold_violated && [llength $bare_ports] == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  return
}

set before [placement_snapshot]
global_route -start_incremental
set index 0
foreach bterm $bare_ports {
  buffer_port $bterm $index
  incr index
}
if {$setup_violated} {
  repair_timing -setup -setup_margin 2 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# ============================================================================
# Legalisation
# ============================================================================

# Only new and resized cells move. Each keeps a site clear on both sides,
# because a hold buffer that abutted a scan flop in an earlier run left the
# flop's SE pin without an access point (DRT-1231).
set eco_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend eco_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO cells to legalise: [llength $eco_cells]"

# Padding takes timing instances, found by their database names, because
# the names hold brackets that a name pattern would read as wildcards
foreach cell [get_cells -hierarchical *] {
  set timing_cell([[sta::sta_to_db_inst $cell] getName]) $cell
}
set padded [lmap inst $eco_cells {set timing_cell([$inst getName])}]
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 0 -right 0
}
check_placement -verbose

# ============================================================================
# Route
# ============================================================================

set nets [changed_nets $before]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets routed again: [llength $nets]"
global_route -end_incremental

# The tree's nets carry the tree step's non-default rule (double spacing).
# Read back from the database, the router judged the clock wires that the
# route stage had drawn against that rule, and held 314 spacing markers
# between clock vias and the rails or neighbouring pins on M1 and M2 that
# no iteration could clear (run E10). The ECO draws no clock wire, so the
# rule is taken off here and every wire is judged at the technology's
# spacing, as the sign-off deck judges it.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Nets taken off the non-default rule: $ndr_nets"

# Should the router still stop on a pin without an access point, the nets
# of that pin's cell lose their wires too and the route is run again.
set drc_report $::env(REPORTS_DIR)/5_2_eco_drc.rpt
file delete -force $drc_report
set route_arguments [list -output_drc $drc_report -verbose 1]
set attempts 3
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_arguments} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0 || $attempt == $attempts} {
    utl::error FLW 960 "ECO route stopped: $message"
  }
  set cleared 0
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 961 "ECO route: no cell for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "ECO route stopped ($message) on [expr {[llength $pins] / 2}] pins, $cleared nets routed again"
}
global_connect

# The stage writes no database while the router leaves a marker. The count
# is the router's last, and its report's when it wrote one.
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
  utl::error FLW 963 "ECO route: no violation count in the router's output"
}
set markers [lindex $counts end]
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [expr {max($markers, [regexp -all {violation type:} [read $handle]])}]
  close $handle
}
puts "ECO route markers: $markers"
if {$markers > 0} {
  utl::error FLW 962 "ECO route left $markers markers, see $drc_report"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
