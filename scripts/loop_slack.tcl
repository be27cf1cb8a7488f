# ----------------------------------------------------------------------------
# loop_slack.tcl
# Setup slack of the three one-cycle loops
# ----------------------------------------------------------------------------

# Usage: make loop-slack LOOP_STAGE=3_place (runs inside the flow's environment)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LOOP_STAGE).odb $::env(LOOP_STAGE).sdc
estimate_parasitics -placement

# Loop registers of each lane
set loops {
  count {u_count_update/u_word*}
  n     {u_state_update/u_count*}
  s     {u_state_update/history_sum*}
}

puts [format "%-6s %-6s %10s" lane loop "slack (ps)"]
foreach lane {u_lane0 u_lane1 u_lane2} {
  foreach {name pattern} $loops {
    set registers [get_cells -quiet $lane/$pattern]
    if {[llength $registers] == 0} {
      puts "loop_slack: FAIL no registers match $lane/$pattern"
      exit 1
    }
    set path [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
      puts "loop_slack: FAIL no path from $lane/$pattern back to itself"
      exit 1
    }
    puts [format "%-6s %-6s %10.1f" $lane $name [expr {[get_property [lindex $path 0] slack]}]]
  }
}
