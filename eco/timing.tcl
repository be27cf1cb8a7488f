# ----------------------------------------------------------------------------
# timing.tcl
# Slack margins after the output driver ECO
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set parasitics $::env(RESULTS_DIR)/5_2_route.spef
read_spef $parasitics

proc report_slack {label} {
  puts [format "%-22s setup %8.2f ps  tns %9.2f ps  hold %8.2f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

report_slack "after ECO route"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# ============================================================================
# Setup margin
# ============================================================================

# The release's recovery ended with 10 ps of setup in this session, which
# covers the 4 ps by which sign-off times the block tighter (run S4), and
# hold at or above 0. The ECO must leave the same. Should setup fall short,
# cells on the short paths go to the next faster flavour, which keeps
# footprint and wires; flops, delay cells, clock gates and the clock network
# keep theirs. A round that lowers hold below 0 is taken back.
set setup_margin_ps 10.0
set hold_floor      [expr {min(0.0, [sta::worst_slack_cmd min])}]
set library [ord::get_db]

proc faster_twin {master_name} {
  if {[regexp {^(HB|SDF|DFF|ICG|DLL)} $master_name]} {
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

set swaps 0
for {set round 1} {$round <= 6} {incr round} {
  if {[sta::worst_slack_cmd max] * 1e12 >= $setup_margin_ps} {
    break
  }
  set round_swaps {}
  set seen [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $setup_margin_ps \
                 -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set twin [faster_twin [[$inst getMaster] getName]]
      if {$twin ne "NULL" && ![clock_cell $inst]} {
        lappend round_swaps [list $inst [$inst getMaster]]
        $inst swapMaster $twin
      }
    }
  }
  if {![llength $round_swaps]} {
    break
  }
  read_spef $parasitics
  if {[sta::worst_slack_cmd min] < $hold_floor} {
    foreach entry $round_swaps {
      lassign $entry inst original
      $inst swapMaster $original
    }
    read_spef $parasitics
    puts "Setup margin round $round taken back: hold below its floor"
    break
  }
  incr swaps [llength $round_swaps]
  report_slack "setup margin round $round"
}
puts "Cells sped up for the setup margin: $swaps"
report_slack "final"

if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin_ps} {
  utl::error FLW 976 "Setup slack below the $setup_margin_ps ps margin after the ECO"
}
if {[sta::worst_slack_cmd min] < 0} {
  utl::error FLW 977 "Hold slack below 0 after the ECO"
}

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
