# ----------------------------------------------------------------------------
# recover.tcl
# Threshold recovery and fillers on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_grt.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Parasitics of the ECO's database, from a separate extraction session
set parasitics $::env(RESULTS_DIR)/5_2_eco.spef
read_spef $parasitics

proc report_slack {label} {
  puts [format "%-22s setup %8.2f ps  tns %9.2f ps  hold %8.2f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

report_slack "before recovery"

# ============================================================================
# Threshold recovery
# ============================================================================

# LVT and SLVT cells with setup slack to spare go back to RVT, the product
# flavour with the lowest leakage. The flavours share one footprint and pin
# layout, so the wires stay. Cells of the clock network keep their flavour.
# Each batch is kept only if setup and hold stay at or above their values
# before it.
set recovery_margin_ps 25.0
set library [ord::get_db]

proc rvt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master_name -> stem]} {
    return "NULL"
  }
  return [$::library findMaster "${stem}R"]
}

# Worst setup slack through a cell in ps, read at its output pins. A pin
# without a data path (the clock network, or untimed logic) reads as no
# slack, so its cell is never swapped.
proc cell_slack {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e5} {
      return -1e6
    }
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
foreach cell [get_cells -hierarchical *] {
  set inst [sta::sta_to_db_inst $cell]
  set twin [rvt_twin [[$inst getMaster] getName]]
  if {$twin eq "NULL"} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {!$clock_cell} {
    lappend candidates [list $cell $inst $twin]
  }
}
puts "Recovery candidates: [llength $candidates]"

# Cells are swapped in batches, from the most slack down. After each batch
# every swapped cell whose path lost the margin goes back, until none is
# left below it. Swapping only slows cells, so hold cannot get worse.
#
# Timing after a series of swaps and swaps back was seen to drift from a
# fresh session's on the same database, so the parasitics are read again,
# which recomputes every delay, before each decision.
proc refresh_timing {} {
  read_spef $::parasitics
}

set setup_floor     [expr {min(0.0, [sta::worst_slack_cmd max])}]
set hold_floor      [expr {min(0.0, [sta::worst_slack_cmd min])}]
set slew_violations [sta::max_slew_violation_count]
set cap_violations  [sta::max_capacitance_violation_count]
set swapped 0
foreach threshold_ps [list 300.0 200.0 140.0 100.0 70.0 50.0 35.0 $recovery_margin_ps] {
  set batch {}
  set remaining {}
  foreach candidate $candidates {
    lassign $candidate cell inst twin
    if {[cell_slack $cell] >= $threshold_ps} {
      lappend batch [list $cell $inst [$inst getMaster] $twin]
    } else {
      lappend remaining $candidate
    }
  }
  foreach entry $batch {
    lassign $entry cell inst original twin
    $inst swapMaster $twin
  }
  refresh_timing

  set reverted 1
  while {$reverted > 0} {
    set reverted 0
    set kept {}
    foreach entry $batch {
      lassign $entry cell inst original twin
      if {[cell_slack $cell] < $recovery_margin_ps} {
        $inst swapMaster $original
        lappend remaining [list $cell $inst $twin]
        incr reverted
      } else {
        lappend kept $entry
      }
    }
    set batch $kept
    if {$reverted > 0} {
      refresh_timing
    }
  }

  # A batch that breaks a slew or capacitance limit, or lowers the worst
  # setup or hold slack below its floor, is taken back whole
  set broken {}
  if {[sta::max_slew_violation_count] > $slew_violations} {
    lappend broken slew
  }
  if {[sta::max_capacitance_violation_count] > $cap_violations} {
    lappend broken capacitance
  }
  if {[sta::worst_slack_cmd max] < $setup_floor} {
    lappend broken setup
  }
  if {[sta::worst_slack_cmd min] < $hold_floor} {
    lappend broken hold
  }
  if {[llength $broken] > 0} {
    foreach entry $batch {
      lassign $entry cell inst original twin
      $inst swapMaster $original
      lappend remaining [list $cell $inst $twin]
    }
    puts "Recovery above $threshold_ps ps taken back: [join $broken {, }]"
    set batch {}
    refresh_timing
  }
  set candidates $remaining
  incr swapped [llength $batch]
  puts [format "Recovery above %5.1f ps: %5d cells to RVT" $threshold_ps [llength $batch]]
}
puts "Cells recovered to RVT: $swapped"
refresh_timing
report_slack "after recovery"
if {[sta::worst_slack_cmd max] < $setup_floor || [sta::worst_slack_cmd min] < $hold_floor} {
  utl::error FLW 950 "Threshold recovery left the worst slack below its floor"
}

# ============================================================================
# Setup margin
# ============================================================================

# Sign-off times the final database about 4 ps tighter than this session
# does: run S4 read -1.91 ps at SS on desc_valid into the ingress's
# config_wait, where this session read +2.07 ps. Cells on every path with
# less than the margin go to the next faster flavour (RVT to LVT, LVT to
# SLVT), which keeps the footprint and the wires. Delay cells, flops,
# clock gates and the clock network keep their flavour, since hold and the
# tree depend on them. A round that lowers the worst hold slack below its
# floor is taken back whole.
set setup_margin_ps 10.0

proc faster_twin {master_name} {
  if {[string match HB* $master_name] || [string match SDF* $master_name] || \
      [string match DFF* $master_name] || [string match ICG* $master_name] || \
      [string match DLL* $master_name]} {
    return "NULL"
  }
  if {[regexp {^(.*_ASAP7_75t_)R$} $master_name -> stem]} {
    return [$::library findMaster "${stem}L"]
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master_name -> stem]} {
    return [$::library findMaster "${stem}SL"]
  }
  return "NULL"
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set margin_swaps 0
for {set round 1} {$round <= 8} {incr round} {
  if {[sta::worst_slack_cmd max] * 1e12 >= $setup_margin_ps} {
    break
  }
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin_ps \
              -group_path_count 2000 -endpoint_path_count 1]
  set round_swaps {}
  set seen [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set twin [faster_twin [[$inst getMaster] getName]]
      if {$twin eq "NULL" || [clock_cell $inst]} {
        continue
      }
      lappend round_swaps [list $inst [$inst getMaster]]
      $inst swapMaster $twin
    }
  }
  if {[llength $round_swaps] == 0} {
    puts "Setup margin round $round: no cell left to speed up"
    break
  }
  refresh_timing
  if {[sta::worst_slack_cmd min] < $hold_floor} {
    foreach entry $round_swaps {
      lassign $entry inst original
      $inst swapMaster $original
    }
    refresh_timing
    puts "Setup margin round $round taken back: hold below its floor"
    break
  }
  incr margin_swaps [llength $round_swaps]
  report_slack "setup margin round $round"
}
puts "Cells sped up for the setup margin: $margin_swaps"
report_slack "after setup margin"
if {[sta::worst_slack_cmd max] < $setup_floor || [sta::worst_slack_cmd min] < $hold_floor} {
  utl::error FLW 951 "The setup margin step left the worst slack below its floor"
}

# ============================================================================
# Fillers and results
# ============================================================================

# Fillers of all three flavours, because filler_placement matches the
# implant of the cells beside each gap. Decap cells are left out after
# routing, since their metal can break spacing to the wires.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
