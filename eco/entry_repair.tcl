# ----------------------------------------------------------------------------
# entry_repair.tcl
# Timing repair and fillers after the reset entry ECO
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

# Parasitics of the routed edit, from extract.tcl in a session of its own
read_spef $::env(RESULTS_DIR)/5_2_route.spef

proc report_slack {label} {
  puts [format "%-22s setup %8.2f ps  tns %9.2f ps  hold %8.2f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

report_slack "routed edit"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins} -digits 1

# ============================================================================
# Repair
# ============================================================================

# The register files' derated checks take 5 ps more setup and hold at their
# pins. Setup is repaired to setup_margin_ps, which keeps the 5 ps that
# sign-off must see with the 4 ps gap of record S4 covered, and hold to
# hold_margin_ps. Only paths below the margins are touched, and start cells
# only by flavour swaps, which keep their footprint, so no start cell moves.
# New buffers are the only cells that the repair adds.
set setup_margin_ps 10.0
set hold_margin_ps  2.0

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}
set before [placement_snapshot]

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

# The edit's cells, which may be sized and moved here, unlike the start cells
set edit_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_(ingress|apb_slave)/entry_.*$} [$inst getName]]} {
    dict set edit_cells [$inst getName] 1
  }
}
puts "Edit cells: [dict size $edit_cells]"

# Setup in two passes. The first holds every start cell and may size, swap
# and buffer the edit's own cells. The second may only swap the flavour of
# start cells, which keeps their footprint. A pass that also buffered sized
# a start buffer up in release 1.3's ECO.
if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin_ps} {
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $edit_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  # A move that would buffer a start net ahead of held loads stops the
  # resizer (RSZ-3006, seen with repair_design), and the second pass
  # carries on from there
  if {[catch {repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal \
                -skip_gate_cloning -verbose} message]} {
    puts "Repair of the edit's cells stopped: $message"
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  report_slack "edit cells repaired"
}
if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin_ps} {
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -sequence "vt_swap" -verbose
}
if {[sta::worst_slack_cmd min] * 1e12 < $hold_margin_ps} {
  repair_timing -hold -hold_margin $hold_margin_ps -verbose
}

# Slew margin. New wires beside a long net can take its slew over the
# kit's 320 ps at SS, as in release 1.3's first sign-off. The driver of
# every net above slew_margin_ps takes its LVT twin, which
# keeps its footprint. Times are in the libraries' unit, ps.
set slew_margin_ps 300
set_max_transition $slew_margin_ps [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set library [ord::get_db]
set faster 0
set over [regexp -all -line -inline {^(\S+/\S+)\s+\d+\.\d+\s+\d+\.\d+\s+-} $slew_report]
if {[llength $over] / 2 > 200} {
  utl::error FLW 1017 "Slew margin: [expr {[llength $over] / 2}] pins above $slew_margin_ps ps, more than a margin can mean"
}
foreach {line pin_name} $over {
  set split [string last / $pin_name]
  set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$split - 1}]]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # Tree cells carry a slash of the net's name in their own
    set inst [$block findInst [string map {/ \\/} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 1016 "Slew margin: no cell for pin $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^(.*_ASAP7_75t_)R$} [[$driver getMaster] getName] -> stem]} {
        $driver swapMaster [$library findMaster ${stem}L]
        incr faster
      }
    }
  }
}
puts "Drivers given their LVT twin for the slew margin: $faster"

# ============================================================================
# Legalisation
# ============================================================================

# Only the repair's and the edit's cells move, a site apart from their
# neighbours. A start cell keeps its place, and one that changed its width
# fails the stage.
set changed {}
set added {}
set locked {}
set library [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    lappend added $inst
    continue
  }
  if {[dict exists $edit_cells $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    lappend added $inst
    continue
  }
  if {[dict exists $edit_cells $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  lassign [dict get $before $name] master_name location
  if {$master_name ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {[[$library findMaster $master_name] getWidth] != [[$inst getMaster] getWidth]} {
      utl::error FLW 1014 "Repair changed the width of start cell $name"
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Repair cells added or edit cells resized: [llength $added], start cells swapped: [expr {[llength $changed] - [llength $added]}]"

if {[llength $added]} {
  foreach cell [get_cells -hierarchical *] {
    set timing_cell([[sta::sta_to_db_inst $cell] getName]) $cell
  }
  set padded [lmap inst $added {set timing_cell([$inst getName])}]
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $edit_cells $name]
      && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    utl::error FLW 1015 "Start cell $name moved"
  }
}

# ============================================================================
# Route
# ============================================================================

set rerouted [dict create]
foreach inst $added {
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
puts "Repair nets routed again: [dict size $rerouted]"
global_route -end_incremental
foreach obstruction $steering {
  odb::dbObstruction_destroy $obstruction
}

# The incremental global route also takes the wires of every net on a cell
# whose flavour the repair swapped, so those nets are routed again too. In
# E18's first finish five such nets, on three swapped start cells, were left
# without wires.
proc unwired_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend found $net
    }
  }
  return $found
}
foreach net [unwired_nets] {
  dict set rerouted [$net getName] $net
}
puts "Nets to route after the repair: [dict size $rerouted]"

if {[dict size $rerouted]} {
  set drc_report $::env(REPORTS_DIR)/5_2_eco_drc.rpt
  set attempts 3
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    file delete -force $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
      if {[llength $pins] == 0 || $attempt == $attempts} {
        utl::error FLW 1020 "Repair route stopped: $message"
      }
      set nets {}
      foreach {line pin} $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
          utl::error FLW 1021 "Repair route: no cell for pin $pin"
        }
        foreach iterm [$inst getITerms] {
          lappend nets [$iterm getNet]
        }
      }
    } else {
      set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
      if {[llength $counts] == 0} {
        utl::error FLW 1022 "Repair route: no violation count in the router's output"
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
      puts "Repair route markers: $markers"
      if {$markers == 0} {
        break
      }
      if {$attempt == $attempts || [llength $names] == 0} {
        utl::error FLW 1023 "Repair route left $markers markers, see $drc_report"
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
    puts "Repair route attempt $attempt ended ([expr {$failed ? $message : "markers"}]), $cleared nets routed again"
  }
}

set unwired [unwired_nets]
if {[llength $unwired]} {
  utl::error FLW 1024 "[llength $unwired] nets without wires after the repair, first [[lindex $unwired 0] getName]"
}

# ============================================================================
# Fillers
# ============================================================================

# Fillers of all three flavours, as in the recovery stage, because
# filler_placement matches the implant of the cells beside each gap
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
