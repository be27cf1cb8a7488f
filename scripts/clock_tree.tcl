# ----------------------------------------------------------------------------
# clock_tree.tcl
# Insertion delay and skew of the built clock trees
# ----------------------------------------------------------------------------

# Usage, from the flow's environment (make clock-tree):
#   CLOCK_ODB=<stage>.odb CLOCK_SDC=<stage>.sdc [CLOCK_SPEF=<file>] [CLOCK_REPORT=<file>]
#   [CLOCK_PARASITICS=placement] [CLOCK_INSERTION_MAX_PS=<ps>] [CLOCK_SKEW_MAX_PS=<ps>]
#   [CLOCK_PENDING="insertion=<key> skew=<key> lead=<key>" PENDING_FILE=<file>]
# Without CLOCK_SPEF the parasitics come from the global route of the
# database, for trials before extraction, and with CLOCK_PARASITICS=placement
# from the placement, for trials at the tree step. Exits non-zero when a
# figure misses its limit or cannot be measured. CLOCK_PENDING names the
# pending list's rows of a release's missed targets (scripts/pending.tcl):
# a listed miss reads OPEN, and a listed figure that is met fails.

source $::env(SCRIPTS_DIR)/load.tcl

# ============================================================================
# Limits
# ============================================================================

# Skew is taken over the register clock pins of one clock, the clock gates
# and macro pins apart. The macro pins are meant to lead the registers that
# drive their inputs by 40 ps.
set limit(core_clk,insertion) 500.0
set limit(core_clk,skew)      111.0
set limit(apb_clk,insertion)  500.0
set limit(apb_clk,skew)       100.0
set macro_lead_range {20.0 60.0}

# A release can hold core_clk to tighter figures, never to looser ones
foreach {name figure} {CLOCK_INSERTION_MAX_PS insertion CLOCK_SKEW_MAX_PS skew} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    continue
  }
  set value $::env($name)
  if {![string is double -strict $value] || $value <= 0.0} {
    puts "clock_tree: FAIL $name '$value' is not a positive figure in ps"
    exit 1
  }
  if {$value > $limit(core_clk,$figure)} {
    puts "clock_tree: FAIL $name $value ps would relax the limit of $limit(core_clk,$figure) ps"
    exit 1
  }
  set limit(core_clk,$figure) [expr {double($value)}]
}

source [file join [file dirname [info script]] pending.tcl]
set pending_pairs ""
if {[info exists ::env(CLOCK_PENDING)]} {
  set pending_pairs $::env(CLOCK_PENDING)
}
if {[catch {pending_load $pending_pairs} message]} {
  puts "clock_tree: FAIL $message"
  exit 1
}
foreach figure [array names ::pending_key] {
  if {$figure ni {insertion skew lead}} {
    puts "clock_tree: FAIL CLOCK_PENDING names '$figure', not insertion, skew or lead"
    exit 1
  }
}

# A missed figure fails, or reads OPEN where its row is listed
set missed {}
set open_count 0
proc miss {figure text} {
  global lines failures missed open_count
  lappend missed $figure
  if {[pending_miss $figure]} {
    lappend lines "  OPEN $text ([pending_reason $figure])"
    incr open_count
  } else {
    lappend lines "  FAIL $text"
    incr failures
  }
}

foreach name {CLOCK_ODB CLOCK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env(RESULTS_DIR)/$::env($name)]} {
    puts "clock_tree: FAIL $name names no readable file in $::env(RESULTS_DIR)"
    exit 1
  }
}

set parasitics_source ""
if {[info exists ::env(CLOCK_PARASITICS)]} {
  set parasitics_source $::env(CLOCK_PARASITICS)
}
if {$parasitics_source ni {"" placement}} {
  puts "clock_tree: FAIL CLOCK_PARASITICS '$parasitics_source' is not placement"
  exit 1
}
if {$parasitics_source eq "placement" && [info exists ::env(CLOCK_SPEF)]} {
  puts "clock_tree: FAIL CLOCK_PARASITICS=placement and CLOCK_SPEF both given"
  exit 1
}

load_design $::env(CLOCK_ODB) $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {$parasitics_source eq "placement"} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {[info exists ::env(CLOCK_SPEF)]} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    puts "clock_tree: FAIL no readable SPEF $::env(CLOCK_SPEF)"
    exit 1
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
}

# ============================================================================
# Arrivals
# ============================================================================

# Rising arrival at a clock pin in ps: late is the slow corner, early the
# fast one, since each corner bounds its side everywhere.
proc arrival {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

sta::find_timing
set failures 0
set lines {}
lappend lines "Clock tree of $::env(CLOCK_ODB), parasitics: $parasitics"
lappend lines [format "Limits: core_clk insertion %.1f ps, skew %.1f ps, apb_clk insertion %.1f ps, skew %.1f ps" \
  $limit(core_clk,insertion) $limit(core_clk,skew) $limit(apb_clk,insertion) $limit(apb_clk,skew)]
lappend lines [format "%-9s %-6s %-9s %6s %8s %8s %8s %8s" clock corner pins count min mean max skew]

foreach clock_name {core_clk apb_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    puts "clock_tree: FAIL clock $clock_name is not defined"
    exit 1
  }

  # Clock pins by kind
  set groups(register) {}
  set groups(gate)     {}
  set groups(macro)    {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      lappend groups(register) $pin
    }
  }
  foreach cell [get_cells -hierarchical *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == rclk || lib_pin_name == wclk"] {
      foreach clock_of_pin [get_property $pin clocks] {
        if {[get_property $clock_of_pin name] eq $clock_name} {
          lappend groups(macro) $pin
        }
      }
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    foreach clock_of_pin [get_property $pin clocks] {
      if {[get_property $clock_of_pin name] eq $clock_name} {
        lappend groups(gate) $pin
      }
    }
  }
  if {[llength $groups(register)] == 0} {
    puts "clock_tree: FAIL no register clock pins on $clock_name"
    exit 1
  }

  foreach {corner min_max} {slow max fast min} {
    foreach kind {register gate macro} {
      set values {}
      foreach pin $groups($kind) {
        set value [arrival $pin $min_max]
        if {$value eq ""} {
          puts "clock_tree: FAIL no clock arrival at [get_full_name $pin]"
          exit 1
        }
        lappend values $value
        set pin_arrival([get_full_name $pin],$min_max) $value
      }
      if {[llength $values] == 0} {
        continue
      }
      set values [lsort -real $values]
      set low    [lindex $values 0]
      set high   [lindex $values end]
      set sum    0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      set skew [expr {$high - $low}]
      lappend lines [format "%-9s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock_name $corner $kind \
        [llength $values] $low [expr {$sum / [llength $values]}] $high $skew]
      if {$kind eq "register"} {
        if {$high > $limit($clock_name,insertion)} {
          miss insertion "insertion delay [format %.1f $high] ps above $limit($clock_name,insertion) ps"
        }
        if {$skew > $limit($clock_name,skew)} {
          miss skew "skew [format %.1f $skew] ps above $limit($clock_name,skew) ps"
        }
      }
    }
  }

  # Lead of each macro clock pin over the registers that drive its inputs
  foreach pin $groups(macro) {
    set cell    [get_cells -of_objects $pin]
    set pattern [expr {[get_property $pin lib_pin_name] eq "rclk" ? "r*_in*" : "w*_in*"}]
    set inputs  [get_pins -of_objects $cell -filter "direction == input && lib_pin_name =~ $pattern"]
    set sum   0.0
    set count 0
    foreach source [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
      set source_pin [get_pins -quiet -of_objects $source -filter "lib_pin_name == CLK"]
      if {$source_pin eq ""} {
        continue
      }
      set value [arrival $source_pin max]
      if {$value ne ""} {
        set sum [expr {$sum + $value}]
        incr count
      }
    }
    if {$count == 0} {
      lappend lines "  FAIL no register drives [get_full_name $pin]'s inputs"
      incr failures
      continue
    }
    set lead [expr {$sum / $count - $pin_arrival([get_full_name $pin],max)}]
    lappend lines [format "  macro pin %-48s lead %6.1f ps over %d registers" [get_full_name $pin] $lead $count]
    lassign $macro_lead_range low high
    if {$lead < $low || $lead > $high} {
      miss lead "lead outside $low to $high ps"
    }
  }
}

foreach line [pending_stale $missed] {
  lappend lines $line
  incr failures
}
if {$failures > 0} {
  lappend lines "CLOCK_TREE FAIL $failures figures off their limits"
} elseif {$open_count > 0} {
  lappend lines "CLOCK_TREE OPEN $open_count figures off their limits, each listed in the pending list"
} else {
  lappend lines "CLOCK_TREE PASS"
}
foreach line $lines {
  puts $line
}
if {[info exists ::env(CLOCK_REPORT)]} {
  set handle [open $::env(CLOCK_REPORT) w]
  puts $handle [join $lines \n]
  close $handle
}
exit [expr {$failures == 0 ? 0 : 1}]
