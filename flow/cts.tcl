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
# Long leaves
# ============================================================================

# The builder puts a leaf's driver at its tap of the tree, which can stand
# 50 to 70 um from registers that gather in a distant group. In S2 two such
# leaves of lane 2 gave up to 85.6 ps of clock slew at TT, against 60. On a
# leaf whose estimated slew at a register's clock pin exceeds leaf_slew_ps,
# the registers farther than leaf_reach_um from the driver are split by
# halving along the longer side until each group spans at most
# group_span_um (half-perimeter). Each group gets a copy of the leaf's
# driver at its centre, fed from the driver's own input, so that its
# registers keep their number of stages and the tree its balance. The slow
# corner's estimate read 2 to 8 ps above the typical one on these leaves.
set leaf_slew_ps   50.0
set leaf_reach_um  20.0
set group_span_um  20.0

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

proc group_span {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [pin_xy $term] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc split_groups {terms span_dbu} {
  lassign [group_span $terms] x0 y0 x1 y1
  if {[llength $terms] == 1 || ($x1 - $x0) + ($y1 - $y0) <= $span_dbu} {
    return [list $terms]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set keyed {}
  foreach term $terms {
    lappend keyed [list [lindex [pin_xy $term] $axis] $term]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span_dbu] \
                 [split_groups [lrange $sorted $half end] $span_dbu]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing

# Worst slew at the register clock pins of each leaf, by net
array unset leaf_slew
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
  set name [$net getName]
  if {![info exists leaf_slew($name)] || $slew > $leaf_slew($name)} {
    set leaf_slew($name) $slew
  }
}

set dbu         [$block getDbUnitsPerMicron]
set reach_dbu   [expr {round($leaf_reach_um * $dbu)}]
set span_dbu    [expr {round($group_span_um * $dbu)}]
set reach_index 0
set reach_copies {}
foreach name [lsort [array names leaf_slew]] {
  if {$leaf_slew($name) <= $leaf_slew_ps} {
    continue
  }
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts [format "Long leaf %s: %.1f ps, not driven by a buffer, left as it is" $name $leaf_slew($name)]
    continue
  }
  set driver_inst [$driver getInst]
  set feed_net    [[$driver_inst findITerm A] getNet]
  lassign [pin_xy $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
        || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [pin_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach_dbu} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set groups [split_groups $far $span_dbu]
  foreach group $groups {
    lassign [group_span $group] x0 y0 x1 y1
    set copy [odb::dbInst_create $block [$driver_inst getMaster] "clkbuf_reach_$reach_index"]
    set leaf [odb::dbNet_create $block "clknet_reach_$reach_index"]
    incr reach_index
    $leaf setSigType CLOCK
    $copy setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $feed_net
    lappend reach_copies $copy $driver_inst
    [$copy findITerm Y] connect $leaf
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  puts [format "Long leaf %s: %.1f ps, %d of its registers moved to %d copies of its driver" \
    $name $leaf_slew($name) [llength $far] [llength $groups]]
}
puts "Long leaves: $reach_index driver copies added"

# A copy stands 50 to 70 um from its feed, and that wire made the copies'
# registers 20 to 55 ps later than the rest of their gate's branch in run
# C7, which took hold buffers on the paths between the branches. A copy that
# is more than copy_late_ps later than its driver is fed instead from the
# input of the buffer that drives its feed, one stage up on the same branch,
# and keeps that feed where its lateness comes closer to zero. A clock gate
# is never passed, so gated registers stay behind their gate.
set copy_late_ps 10.0

proc copy_lateness {copies} {
  estimate_parasitics -placement
  map_instances
  set lateness {}
  foreach {copy driver} $copies {
    set copy_arrival   [clock_arrival $copy Y]
    set driver_arrival [clock_arrival $driver Y]
    if {$copy_arrival eq "" || $driver_arrival eq ""} {
      utl::error FLW 943 "No clock arrival at [$copy getName] or [$driver getName]"
    }
    lappend lateness [expr {$copy_arrival - $driver_arrival}]
  }
  return $lateness
}

set refed {}
if {$reach_index > 0} {
  set lateness [copy_lateness $reach_copies]
  foreach {copy driver} $reach_copies late $lateness {
    if {$late <= $copy_late_ps} {
      continue
    }
    set feed_net [[$copy findITerm A] getNet]
    set upper ""
    foreach iterm [$feed_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
      continue
    }
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect [[$upper findITerm A] getNet]
    lappend refed $copy $driver $feed_net $late
  }
}
if {[llength $refed] > 0} {
  set pairs {}
  foreach {copy driver feed_net late} $refed {
    lappend pairs $copy $driver
  }
  set kept 0
  foreach {copy driver feed_net late} $refed new_late [copy_lateness $pairs] {
    if {abs($new_late) < abs($late)} {
      incr kept
      puts [format "Long leaf copy %s: %.1f ps late, %.1f ps from one stage up" [$copy getName] $late $new_late]
    } else {
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect $feed_net
      puts [format "Long leaf copy %s: %.1f ps late, %.1f ps from one stage up, feed kept" [$copy getName] $late $new_late]
    }
  }
  puts "Long leaf copies fed one stage up: $kept of [expr {[llength $refed] / 4}]"
}

# ============================================================================
# Macro clock pins
# ============================================================================

# Each macro clock pin left open by cts_prepare.tcl gets a buffer of its own
# beside it, because the pin's 25 fF would slow a leaf of the tree. The
# buffer is fed from the ungated tree at a buffer whose output, plus the new
# stage, comes no later than the target: 45 ps before the mean arrival at
# the registers that drive the pin's inputs. Nearby buffers and a small
# remainder are preferred, and the remainder is then taken up by pad buffers
# ahead of the pin's buffer, one at a time, until the lead is within 8 ps of
# the target. A pad (about 25 ps) that would leave the lead farther from the
# target is taken out again. The early clock covers most of the macros' 50 ps input hold.
# The target stands 5 ps above the plan's 40 ps because the routed and
# repaired tree gave leads 4 to 12 ps under their values here.
set macro_lead_ps     45.0
set lead_tolerance_ps 8.0
set ::late_allowance_ps 3.0
set distance_cost_ps  0.5
set max_pads          6
set macro_buffer      [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set pad_buffer        [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
map_instances
walk_tree $root

set macro_clock_inputs {
  rclk {raddr_in* ren_in}
  wclk {waddr_in* wdata_in* wmask_in* wen_in}
}

# Tree buffer whose output arrival is at most late_allowance_ps after a
# target, at the least remainder plus a cost for distance; with no target,
# the nearest one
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
      if {$arrival eq "" || $arrival > $target + $::late_allowance_ps} {
        continue
      }
      set cost [expr {abs($target - $arrival) + $cost_per_um * $distance}]
    }
    if {$cost < $best_cost} {
      set best $buffer
      set best_cost $cost
    }
  }
  return $best
}

set macro_index 0
set pad_index   0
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
    # The stage's delay grows with the feed's distance, so a feed that
    # leaves the lead short is replaced by an earlier one, up to three times
    set mean  [expr {$sum / $count}]
    set early 0.0
    for {set try 0} {$try < 4} {incr try} {
      set feed [nearest_tree_buffer [expr {$target - $stage_ps - $early}] $pin_x $pin_y $distance_cost_ps]
      if {$feed eq ""} {
        utl::error FLW 941 "No tree buffer is early enough for $name/$clock_pin"
      }
      [$buffer findITerm A] connect [[$feed findITerm Y] getNet]
      estimate_parasitics -placement
      set lead [expr {$mean - [clock_arrival $inst $clock_pin]}]
      if {$lead >= $macro_lead_ps - $lead_tolerance_ps} {
        break
      }
      set early [expr {$early + $macro_lead_ps - $lead}]
      [$buffer findITerm A] disconnect
    }
    if {[[$buffer findITerm A] getNet] eq "NULL"} {
      [$buffer findITerm A] connect [[$feed findITerm Y] getNet]
      estimate_parasitics -placement
      set lead [expr {$mean - [clock_arrival $inst $clock_pin]}]
    }

    # Pad buffers at the pin's buffer take up the remainder
    set pads 0
    while {$lead - $macro_lead_ps > $lead_tolerance_ps && $pads < $max_pads} {
      set input_net [[$buffer findITerm A] getNet]
      set pad     [odb::dbInst_create $block $pad_buffer "clkbuf_macro_pad_$pad_index"]
      set pad_net [odb::dbNet_create $block "clknet_macro_pad_$pad_index"]
      incr pad_index
      $pad_net setSigType CLOCK
      $pad setLocation $pin_x $pin_y
      $pad setPlacementStatus PLACED
      [$buffer findITerm A] disconnect
      [$pad findITerm A] connect $input_net
      [$pad findITerm Y] connect $pad_net
      [$buffer findITerm A] connect $pad_net
      estimate_parasitics -placement
      set padded_lead [expr {$mean - [clock_arrival $inst $clock_pin]}]

      # A pad that leaves the lead farther from its target is taken out
      if {abs($padded_lead - $macro_lead_ps) > abs($lead - $macro_lead_ps)} {
        [$buffer findITerm A] disconnect
        [$pad findITerm A] disconnect
        [$pad findITerm Y] disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        [$buffer findITerm A] connect $input_net
        estimate_parasitics -placement
        set lead [expr {$mean - [clock_arrival $inst $clock_pin]}]
        break
      }
      set lead $padded_lead
      incr pads
    }
    puts [format "Macro clock %s/%s from %s with %d pads: lead %.1f ps over %d registers (target %.1f)" \
      $name $clock_pin [$feed getName] $pads $lead $count $macro_lead_ps]
    if {abs($lead - $macro_lead_ps) > $lead_tolerance_ps + 2 * $::late_allowance_ps} {
      utl::warn FLW 942 [format "Macro clock %s/%s lead %.1f ps is off its target" $name $clock_pin $lead]
    }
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

# The platform bars every xp cell, the delay cells among them. Hold repair
# gets them back, because a descriptor input needs about 50 ps at FF against
# the mean arrival, which took four or five BUFx2 a bit, and one HB4xp67
# gives 34 ps for 1.4 times the area of a BUFx2.
set hold_delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_delay_cells

estimate_parasitics -placement
repair_timing_helper

set_dont_use $hold_delay_cells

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
