# ----------------------------------------------------------------------------
# balance.tcl
# Early clock leaves padded towards the common arrival
# ----------------------------------------------------------------------------

global block balance_pad pad_index leaf_size_steps split_index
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
# Leaf drivers
# ============================================================================

# The builder sizes a leaf's driver from its own estimate of the load, and
# in run E13 the BUFx4f leaves of up to 30 registers gave 75.8 ps of clock
# slew at TT in sign-off, against 60. Every leaf driver whose worst slew at
# a register clock pin, estimated from placement at the corners loaded,
# exceeds leaf_slew_limit_ps steps up one size in its own flavour, for up
# to leaf_size_rounds rounds. This comes before the pads, which then
# balance the leaves as they will stay; the long-leaf copies of the
# release's tree step only take the leaves that the largest size leaves
# over their limit.
set leaf_slew_limit_ps 45.0
set leaf_size_rounds   3
set leaf_size_steps    {BUFx4f BUFx6f BUFx8 BUFx12}

# Next larger driver of the same flavour, or NULL at the largest
proc next_leaf_size {master_name} {
  if {![regexp {^(BUF[^_]+)_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
    return "NULL"
  }
  set index [lsearch -exact $::leaf_size_steps $size]
  if {$index < 0 || $index == [llength $::leaf_size_steps] - 1} {
    return "NULL"
  }
  return [[ord::get_db] findMaster "[lindex $::leaf_size_steps [expr {$index + 1}]]_ASAP7_75t_$flavour"]
}

# Worst slew at the register clock pins of each leaf, by its driving buffer
proc leaf_slews {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::find_timing
  array set worst {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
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
    set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
    set name [$driver getName]
    if {![info exists worst($name)] || $slew > $worst($name)} {
      set worst($name) $slew
    }
  }
  return [array get worst]
}

# Sinks of a leaf driver: the input pins on its output net
proc leaf_sinks {driver} {
  set sinks {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Centre of a set of pins, in database units
proc pin_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Puts a buffer's centre at a point; the tree step legalises it later
proc place_centre {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The builder puts a leaf's driver at its tap of the tree, up to 70 um from
# registers that gather in a distant group (specification section 10.3),
# and the long-leaf copies of the release's tree step then fed such groups
# from one stage up: in trial z8 six copies so came onto one clock gate's
# output, whose ICGx1 gave 275 ps of slew and put 120 ps on its registers.
# Each leaf driver is moved to the centre of its sinks where it stands more
# than leaf_move_um from it; its input wire comes from a larger buffer with
# few loads.
set leaf_move_um 5.0
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach {name slew} [leaf_slews] {
  set driver [$block findInst $name]
  lassign [pin_centre [leaf_sinks $driver]] x y
  lassign [[$driver findITerm Y] getAvgXY] - driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_move_um * $dbu} {
    place_centre $driver $x $y
    incr moved
  }
}
puts "Clock leaf drivers moved to their sinks: $moved"

# TREE_LEAF_VT names a flavour (R, L or SL) for the leaf drivers alone,
# where the levels above them are built in another. Unset, the leaves keep
# the builder's flavour.
if {[info exists ::env(TREE_LEAF_VT)] && $::env(TREE_LEAF_VT) ne ""} {
  set swapped 0
  foreach {name slew} [leaf_slews] {
    set driver [$block findInst $name]
    if {[regexp {^(BUF[^_]+)_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> size flavour]
        && $flavour ne $::env(TREE_LEAF_VT)} {
      $driver swapMaster [[ord::get_db] findMaster "${size}_ASAP7_75t_$::env(TREE_LEAF_VT)"]
      incr swapped
    }
  }
  puts "Clock leaf drivers in flavour $::env(TREE_LEAF_VT): $swapped swapped"
}

set sized 0
for {set round 0} {$round < $leaf_size_rounds} {incr round} {
  set changed 0
  set over 0
  foreach {name slew} [leaf_slews] {
    if {$slew <= $leaf_slew_limit_ps} {
      continue
    }
    incr over
    set driver [$block findInst $name]
    set larger [next_leaf_size [[$driver getMaster] getName]]
    if {$larger eq "NULL"} {
      continue
    }
    $driver swapMaster $larger
    incr changed
  }
  puts "Clock leaf drivers, round $round: $over over $leaf_slew_limit_ps ps, $changed sized up"
  incr sized $changed
  if {$changed == 0} {
    break
  }
}
set over 0
foreach {name slew} [leaf_slews] {
  if {$slew > $leaf_slew_limit_ps} {
    incr over
  }
}
puts "Clock leaf drivers sized up: $sized steps, $over leaves still over $leaf_slew_limit_ps ps"

# A leaf still over the limit at the largest driver spans too far. Its sinks
# are halved along the longer side, and the second half gets a copy of the
# driver fed from the driver's own input, so that both halves keep their
# number of stages; each driver then stands at the centre of its half. The
# release's tree step so finds no leaf over its own limit of 50 ps, and
# adds no long-leaf copies.
set leaf_split_rounds 2
set split_index 0
for {set round 0} {$round < $leaf_split_rounds} {incr round} {
  set split 0
  foreach {name slew} [leaf_slews] {
    if {$slew <= $leaf_slew_limit_ps} {
      continue
    }
    set driver [$block findInst $name]
    set sinks  [leaf_sinks $driver]
    if {[llength $sinks] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set keyed {}
    foreach iterm $sinks {
      lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
      lappend sorted [lindex $pair 1]
    }
    set half   [expr {[llength $sorted] / 2}]
    set first  [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$split_index"]
    set net  [odb::dbNet_create $block "clknet_split_$split_index"]
    incr split_index
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $net
    }
    place_centre $driver {*}[pin_centre $first]
    place_centre $copy {*}[pin_centre $second]
    incr split
  }
  puts "Clock leaves split, round $round: $split"
  if {$split == 0} {
    break
  }
}
set over 0
foreach {name slew} [leaf_slews] {
  if {$slew > $leaf_slew_limit_ps} {
    incr over
    puts [format "Clock leaf %s: %.1f ps after sizing and splitting" $name $slew]
  }
}
puts "Clock leaves split: $split_index, $over still over $leaf_slew_limit_ps ps"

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
