# ----------------------------------------------------------------------------
# balance.tcl
# Early clock leaves padded towards the common arrival
# ----------------------------------------------------------------------------

global block balance_pad pad_index
set block [ord::get_db_block]

# The builder balances a gate's branch against the free registers by whole
# stages, which left leaves 100 ps apart at SS. Each leaf whose registers
# arrive more than balance_tolerance_ps before the target gets BUFx2 pads
# ahead of its driver, one at a time while a pad brings it closer. The
# target is a percentile of the leaves' mean arrivals, so the latest leaves
# set no pads elsewhere, and the late insertion does not grow.
set balance_percentile   0.75
set balance_tolerance_ps 12.0
set balance_max_pads     4
set balance_pad          [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Mean late arrival at the register clock pins of every leaf, by the leaf's
# driving buffer
proc leaf_arrivals {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::find_timing
  array set sum {}
  array set count {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_property [lindex $clocks 0] name] ne "core_clk"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set name [$driver getName]
    if {![info exists sum($name)]} {
      set sum($name) 0.0
      set count($name) 0
    }
    set sum($name) [expr {$sum($name) + [$path arrival] * 1e12}]
    incr count($name)
  }
  set leaves {}
  foreach name [array names sum] {
    lappend leaves [list $name [expr {$sum($name) / $count($name)}] $count($name)]
  }
  return [lsort -real -index 1 $leaves]
}

proc leaf_summary {label leaves} {
  set means {}
  foreach leaf $leaves {
    lappend means [lindex $leaf 1]
  }
  set means [lsort -real $means]
  set count [llength $means]
  puts [format "Clock leaves %s: %d, mean arrival %.1f to %.1f ps, 10%% %.1f, median %.1f, 90%% %.1f" $label $count \
    [lindex $means 0] [lindex $means end] [lindex $means [expr {$count / 10}]] [lindex $means [expr {$count / 2}]] \
    [lindex $means [expr {$count * 9 / 10}]]]
}

# ============================================================================
# Pads
# ============================================================================

set leaves [leaf_arrivals]
leaf_summary "before" $leaves
set target [lindex [lindex $leaves [expr {int($balance_percentile * ([llength $leaves] - 1))}]] 1]
puts [format "Clock leaf target %.1f ps" $target]

set pad_index 0
set padded {}
foreach leaf $leaves {
  lassign $leaf name mean count
  set short [expr {$target - $mean}]
  if {$short <= $balance_tolerance_ps} {
    continue
  }
  lappend padded [list $name $short]
}

# A first pad on every short leaf gives its delay, and each leaf then takes
# the number of pads that comes closest to the target
proc add_pad {driver} {
  set input [[$driver findITerm A] getNet]
  set pad [odb::dbInst_create $::block $::balance_pad "clkbuf_balance_$::pad_index"]
  set net [odb::dbNet_create $::block "clknet_balance_$::pad_index"]
  incr ::pad_index
  $net setSigType CLOCK
  lassign [$driver getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  [$driver findITerm A] disconnect
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $net
  [$driver findITerm A] connect $net
  return $pad
}

foreach entry $padded {
  add_pad [$block findInst [lindex $entry 0]]
}
array set after {}
foreach leaf [leaf_arrivals] {
  set after([lindex $leaf 0]) [lindex $leaf 1]
}
set pads 0
foreach entry $padded {
  lassign $entry name short
  set driver [$block findInst $name]
  set before_mean [expr {$target - $short}]
  set step [expr {$after($name) - $before_mean}]
  set extra [expr {$step > 1.0 ? min($balance_max_pads - 1, int(round(($short - $step) / $step))) : 0}]
  for {set index 0} {$index < $extra} {incr index} {
    add_pad $driver
  }
  incr pads [expr {$extra + 1}]
}
leaf_summary "after" [leaf_arrivals]
puts "Clock leaves padded: [llength $padded], pads $pads"
