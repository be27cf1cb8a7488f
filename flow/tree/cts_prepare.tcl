# ----------------------------------------------------------------------------
# cts_prepare.tcl
# Clock gates and macro pins before the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [file dirname [info script]]] cts_prepare.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock gates among their registers
# ============================================================================

proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

if {[info exists ::env(TREE_GATE_MOVE)] && $::env(TREE_GATE_MOVE)} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [gate_sinks $inst]
    if {[llength $sinks] == 0} {
      continue
    }
    lassign [sink_centre $sinks] x y
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    incr moved
    puts [format "Clock gate %s: %d registers, moved %.1f um" [$inst getName] [llength $sinks] \
      [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
  }
  puts "Clock gates moved to their registers: $moved"
  detailed_placement
}

# ============================================================================
# Clock gates split by register group
# ============================================================================

proc split_by_span {terms span_dbu} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [$term getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $terms] < 2 || $width + $height <= $span_dbu} {
    return [list $terms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach term $terms {
    lappend keyed [list [lindex [$term getAvgXY] $axis] $term]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span_dbu] \
                 [split_by_span [lrange $sorted $half end] $span_dbu]]
}

if {[info exists ::env(TREE_GATE_SPAN_UM)] && $::env(TREE_GATE_SPAN_UM) > 0} {
  set span_dbu [expr {round($::env(TREE_GATE_SPAN_UM) * $dbu)}]
  set split_index 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set sinks [gate_sinks $gate]
    if {[llength $sinks] == 0} {
      continue
    }
    set groups [split_by_span $sinks $span_dbu]
    lassign [sink_centre [lindex $groups 0]] x y
    $gate setLocation $x $y
    foreach group [lrange $groups 1 end] {
      set clone [odb::dbInst_create $block [$gate getMaster] "clkgate_split_$split_index"]
      set net   [odb::dbNet_create $block "clknet_gate_split_$split_index"]
      incr split_index
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [sink_centre $group] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
    }
    puts [format "Clock gate %s: %d registers in %d groups" [$gate getName] [llength $sinks] [llength $groups]]
  }
  puts "Clock gate copies added: $split_index"
  detailed_placement
}

source [file join [file dirname [info script]] output_drivers.tcl]
