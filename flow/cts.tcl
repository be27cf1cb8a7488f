# ----------------------------------------------------------------------------
# cts.tcl
# Macro clocks, constraints on the built tree, then repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set root  [[$block findBTerm core_clk] getNet]

# Timing view of every instance, by its database name, because the names
# hold brackets that pin patterns would read as wildcards
proc map_instances {} {
  array unset ::timing_cell
  foreach cell [get_cells -hierarchical *] {
    set ::timing_cell([[sta::sta_to_db_inst $cell] getName]) $cell
  }
}

# Rising arrival at an instance pin over all corners, in ps, late by
# default. The falling edge would add half a period.
proc clock_arrival {inst pin {min_max max}} {
  sta::find_timing
  set timing_pin [$::timing_cell([$inst getName]) find_pin $pin]
  if {$timing_pin eq "NULL"} {
    return ""
  }
  set vertex [lindex [$timing_pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Walks core_clk from its port through buffers and clock gates. Fills
# ::tree_buffers with the buffers ahead of any gate and ::tree_sinks with
# every other clock pin and whether a gate lies ahead of it.
proc walk_tree {root} {
  set ::tree_buffers {}
  set ::tree_sinks {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        if {!$gated} {
          lappend ::tree_buffers $inst
        }
        lappend queue [list $output $gated]
      } elseif {[string match ICG* $master]} {
        lappend ::tree_sinks [list $iterm icg]
        lappend queue [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {[[$iterm getMTerm] getName] in {CLK rclk wclk}} {
        lappend ::tree_sinks [list $iterm [expr {$gated ? "gated" : "free"}]]
      }
    }
  }
}

# ============================================================================
# Macro clock pins
# ============================================================================

# Each macro clock pin left open by cts_prepare.tcl gets a buffer of its own
# beside it, because the pin's 25 fF would slow a leaf of the tree. The
# buffer is fed from the ungated tree at the buffer whose output, plus the
# new stage, comes closest to 40 ps before the mean arrival at the registers
# that drive the pin's inputs. Nearby buffers are preferred. The early clock
# covers most of the macros' 50 ps input hold.
set macro_lead_ps    40.0
set distance_cost_ps 0.5
set macro_buffer     [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
map_instances
walk_tree $root

set macro_clock_inputs {
  rclk {raddr_in* ren_in}
  wclk {waddr_in* wdata_in* wmask_in* wen_in}
}

# Tree buffer whose output arrival is nearest to a target, with a cost for
# distance; with no target, the nearest one
proc nearest_tree_buffer {target x y cost_per_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  foreach buffer $::tree_buffers {
    lassign [[$buffer findITerm Y] getAvgXY] - buffer_x buffer_y
    set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}]
    if {$target eq ""} {
      set cost $distance
    } else {
      set arrival [clock_arrival $buffer Y]
      if {$arrival eq ""} {
        continue
      }
      set cost [expr {abs($arrival - $target) + $cost_per_um * $distance}]
    }
    if {$cost < $best_cost} {
      set best $buffer
      set best_cost $cost
    }
  }
  return $best
}

set macro_index 0
set stage_ps    ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach {clock_pin inputs} $macro_clock_inputs {
    set iterm [$inst findITerm $clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
      continue
    }
    set name [$inst getName]

    # Launching registers and their mean arrival
    set data_pins {}
    foreach pin [get_pins -of_objects $::timing_cell($name) -filter "direction == input"] {
      foreach pattern $inputs {
        if {[string match $pattern [get_property $pin name]]} {
          lappend data_pins $pin
        }
      }
    }
    set sum   0.0
    set count 0
    foreach cell [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
      set source [sta::sta_to_db_inst $cell]
      if {[$source findITerm CLK] eq "NULL"} {
        continue
      }
      set arrival [clock_arrival $source CLK]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 940 "No register drives $name/$clock_pin's inputs"
    }
    set target [expr {$sum / $count - $macro_lead_ps}]

    # Own buffer at the pin
    lassign [$iterm getAvgXY] - pin_x pin_y
    set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$macro_index"]
    set net    [odb::dbNet_create $block "clknet_macro_$macro_index"]
    $net setSigType CLOCK
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr macro_index

    # The new stage's delay, once, from the nearest tree buffer
    if {$stage_ps eq ""} {
      set feed [nearest_tree_buffer "" $pin_x $pin_y 0]
      [$buffer findITerm A] connect [[$feed findITerm Y] getNet]
      estimate_parasitics -placement
      set stage_ps [expr {[clock_arrival $inst $clock_pin] - [clock_arrival $feed Y]}]
      [$buffer findITerm A] disconnect
    }
    set feed [nearest_tree_buffer [expr {$target - $stage_ps}] $pin_x $pin_y $distance_cost_ps]
    [$buffer findITerm A] connect [[$feed findITerm Y] getNet]
    puts [format "Macro clock %s/%s from %s: about %.1f ps, target %.1f ps from %d registers" \
      $name $clock_pin [$feed getName] [expr {[clock_arrival $feed Y] + $stage_ps}] $target $count]
  }
}

# ============================================================================
# Constraints on the built tree
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only now. The constraints are read again with the tree marked built,
# and timing repair runs on them in place of the flow's own.
set ::clock_tree_built 1
read_sdc $::env(NAROK_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock and repair buffers came after the grid
global_connect

# ============================================================================
# Reports
# ============================================================================

# Clock arrival at the registers behind gates, the free registers, the gates
# and the macro pins, late at the slow corner and early at the fast one
map_instances
walk_tree $root
foreach sink $::tree_sinks {
  lassign $sink iterm kind
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  }
  foreach min_max {max min} {
    set arrival [clock_arrival $inst [[$iterm getMTerm] getName] $min_max]
    if {$arrival ne ""} {
      lappend arrivals($kind,$min_max) $arrival
    }
  }
}
puts "core_clk arrival (ps)      count     min    mean     max"
foreach min_max {max min} {
  foreach kind {free gated icg macro} {
    if {![info exists arrivals($kind,$min_max)]} {
      continue
    }
    set values [lsort -real $arrivals($kind,$min_max)]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "  %-5s %-17s %6d %7.1f %7.1f %7.1f" $min_max $kind [llength $values] \
      [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
  }
}

report_worst_slack -max
report_worst_slack -min
report_tns

# The flow's report of this stage ran before the repair above, so it is
# written again on the repaired tree.
report_metrics 4 "cts final"
