# ----------------------------------------------------------------------------
# hold_buffers.tcl
# Hold buffers of a stage database by cause
# ----------------------------------------------------------------------------

# Usage: HOLD_ODB=<db> [HOLD_REPORT=<file>] [HOLD_DETAIL=<file>] [HOLD_LIMIT=<cells>]
#        [HOLD_PENDING=<key> PENDING_FILE=<file>] openroad -exit scripts/hold_buffers.tcl
# Reads the database alone, without libraries or parasitics. HOLD_DETAIL
# gets one line per hold buffer. Exits non-zero when the database cannot be
# read, a chain cannot be classified, or the hold and delay cells exceed
# HOLD_LIMIT. HOLD_PENDING names the pending list's row of a release's
# missed count (scripts/pending.tcl): a listed excess reads OPEN, and a
# listed count that is met fails.

proc fail {message} {
  puts "hold_buffers: FAIL $message"
  exit 1
}

set hold_limit ""
if {[info exists ::env(HOLD_LIMIT)] && $::env(HOLD_LIMIT) ne ""} {
  set hold_limit $::env(HOLD_LIMIT)
  if {![string is integer -strict $hold_limit] || $hold_limit < 0} {
    fail "HOLD_LIMIT '$hold_limit' is not a count of cells"
  }
}

source [file join [file dirname [info script]] pending.tcl]
set pending_pairs {}
if {[info exists ::env(HOLD_PENDING)] && $::env(HOLD_PENDING) ne ""} {
  set pending_pairs [list "count=$::env(HOLD_PENDING)"]
}
if {[catch {pending_load $pending_pairs} message]} {
  fail $message
}

if {![info exists ::env(HOLD_ODB)] || ![file readable $::env(HOLD_ODB)]} {
  fail "no readable database in HOLD_ODB"
}
if {[catch {read_db $::env(HOLD_ODB)} message]} {
  fail "cannot read $::env(HOLD_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(HOLD_ODB) has no block"
}
set dbu [$block getDbUnitsPerMicron]

# Cones of logic are followed this far before a chain is left unclassified
set cone_limit 4000

# ============================================================================
# Cell kinds
# ============================================================================

# Timing repair names its hold buffers hold<index>, under the hierarchy of
# the net that it split
proc is_hold {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc is_transparent {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "input" && [$iterm isInputSignal]} {
      lappend found $iterm
    } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ============================================================================
# Buffer names
# ============================================================================

# Single-stage buffers and inverters by name pattern, so that the name of
# the hold buffers is checked against what the database holds
set patterns [dict create]
foreach inst [$block getInsts] {
  if {![is_transparent $inst]} {
    continue
  }
  set name [$inst getName]
  regsub {^.*/} $name {} leaf
  regsub -all {[0-9]+} $leaf {N} pattern
  dict lappend patterns $pattern [[$inst getMaster] getName]
}

set hold_buffers {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend hold_buffers $inst
  }
}

# ============================================================================
# Clock gate of a register
# ============================================================================

# Follows a clock pin's net back through buffers to the clock gate that
# drives it, or to the clock port. Returns "" for any other structure.
proc clock_source {net} {
  if {[info exists ::clock_source($net)]} {
    return $::clock_source($net)
  }
  set source ""
  set port [input_port $net]
  if {$port ne ""} {
    set source "port [$port getName]"
  } else {
    set driver [net_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[is_gate $inst]} {
        set source "gate [$inst getName]"
      } elseif {[is_transparent $inst]} {
        set inputs [signal_iterms $inst input]
        if {[llength $inputs] == 1} {
          set source [clock_source [[lindex $inputs 0] getNet]]
        }
      }
    }
  }
  set ::clock_source($net) $source
  return $source
}

proc register_gate {inst} {
  foreach name {CLK rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [clock_source [$iterm getNet]]
    }
  }
  return ""
}

# ============================================================================
# Walks
# ============================================================================

# Back from a net through buffers and inverters that are no hold buffers.
# Returns {hold inst}, {port bterm}, {register inst}, {macro inst},
# {logic inst} or {none}.
proc walk_back {net} {
  while 1 {
    set port [input_port $net]
    if {$port ne ""} {
      return [list port $port]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list none]
    }
    set inst [$driver getInst]
    if {[is_hold $inst]} {
      return [list hold $inst]
    }
    if {[[$inst getMaster] isBlock]} {
      return [list macro $inst]
    }
    if {[is_register $inst]} {
      return [list register $inst]
    }
    set inputs [signal_iterms $inst input]
    if {[is_transparent $inst] && [llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return [list logic $inst]
  }
}

# Forward from a net through buffers and inverters that are no hold
# buffers. Returns the hold buffers met and the terminal loads, each
# {iterm} or {port bterm}.
proc walk_forward {net} {
  set holds {}
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_hold $inst]} {
        lappend holds $inst
      } elseif {[is_transparent $inst] && ![[$inst getMaster] isBlock]} {
        foreach output [signal_iterms $inst output] {
          lappend queue [$output getNet]
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return [list $holds $loads]
}

# Start points of the logic cone behind an instance, each {port bterm},
# {macro inst} or {register inst}. Returns "" when the cone exceeds
# cone_limit cells.
proc fanin_starts {inst} {
  set starts [dict create]
  set seen   [dict create [$inst getName] 1]
  set queue  [list $inst]
  while {[llength $queue] > 0} {
    set cell  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [signal_iterms $cell input] {
      set net  [$iterm getNet]
      set port [input_port $net]
      if {$port ne ""} {
        dict set starts "port [$port getName]" [list port $port]
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $seen [$source getName]]} {
        continue
      }
      dict set seen [$source getName] 1
      if {[[$source getMaster] isBlock]} {
        dict set starts "macro [$source getName]" [list macro $source]
      } elseif {[is_register $source]} {
        dict set starts "register [$source getName]" [list register $source]
      } else {
        lappend queue $source
      }
    }
    if {[dict size $seen] > $::cone_limit} {
      return ""
    }
  }
  return [dict values $starts]
}

# End points of the logic cone after an input pin, each {pin iterm} or
# {port bterm}. Returns "" when the cone exceeds cone_limit cells.
proc fanout_ends {iterm} {
  set ends  {}
  set seen  [dict create]
  set queue [list [$iterm getInst]]
  while {[llength $queue] > 0} {
    set cell  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [signal_iterms $cell output] {
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ends [list port $bterm]
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} {
          lappend ends [list pin $load]
        } elseif {![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          lappend queue $inst
        }
      }
    }
    if {[dict size $seen] > $::cone_limit} {
      return ""
    }
  }
  return $ends
}

# ============================================================================
# Chains
# ============================================================================

# Each hold buffer's parent is the hold buffer reached back through plain
# buffers and inverters. A chain is the tree of hold buffers under one root,
# and its depth at a load is the number of hold buffers from the driver.
array set parent {}
array set origin {}
foreach buffer $hold_buffers {
  set inputs  [signal_iterms $buffer input]
  set outputs [signal_iterms $buffer output]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    fail "[$buffer getName] ([[$buffer getMaster] getName]) is not a single-stage buffer"
  }
  set back [walk_back [[lindex $inputs 0] getNet]]
  if {[lindex $back 0] eq "hold"} {
    set parent([$buffer getName]) [lindex $back 1]
  } else {
    set origin([$buffer getName]) $back
  }
}

proc chain_root {buffer} {
  set depth 1
  while {[info exists ::parent([$buffer getName])]} {
    set buffer $::parent([$buffer getName])
    incr depth
    if {$depth > 1000} {
      fail "hold buffers around [$buffer getName] form a loop"
    }
  }
  return [list $buffer $depth]
}

array set members {}
array set depth_of {}
foreach buffer $hold_buffers {
  lassign [chain_root $buffer] root depth
  lappend members([$root getName]) $buffer
  set depth_of([$buffer getName]) $depth
}

# ============================================================================
# Classes
# ============================================================================

set descriptor_ports {desc_valid desc_src_addr* desc_dst_addr* desc_src_port* desc_dst_port* desc_length*}
set apb_ports        {apb_*}
set scan_ports       {scan_in* scan_en test_mode}

proc port_class {name} {
  foreach {class patterns} [list "port, descriptor" $::descriptor_ports "port, APB" $::apb_ports \
                                 "port, scan" $::scan_ports] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  return "port, other"
}

# Gate relation between the launching and capturing registers: same when
# every one of them hangs on one gate or on the ungated clock
proc gate_relation {registers} {
  set gates {}
  foreach register $registers {
    set gate [register_gate $register]
    if {$gate eq ""} {
      return ""
    }
    lappend gates $gate
  }
  return [expr {[llength [lsort -unique $gates]] == 1 ? "same gate" : "different gate"}]
}

# Gates of a group of registers for the report, by the gate's own name
# without its hierarchy, or "free" for the ungated clock
proc gate_names {registers} {
  set names {}
  foreach register $registers {
    lassign [register_gate $register] kind name
    lappend names [expr {$kind eq "port" ? "free" : [regsub {\.u_cell$} [regsub {^.*/} $name {}] {}]}]
  }
  set names [lsort -unique $names]
  if {[llength $names] > 2} {
    return "[llength $names] gates"
  }
  return [join $names +]
}

set class_order {
  "port, descriptor" "port, APB" "port, scan" "port, other"
  "scan, same gate" "scan, different gate"
  "macro"
  "other, same gate" "other, different gate"
  "unclassified"
}
foreach class $class_order {
  set chains($class) {}
  set buffer_count($class) 0
}
set gate_pairs     [dict create]
set details        {}
set sink_depths    {}
set unclassified   {}
set port_captures  [dict create]

foreach root_name [lsort -dictionary [array names members]] {
  set buffers $members($root_name)
  set back    $origin($root_name)

  # Loads of the chain and their depth
  set loads {}
  set depth_max 0
  foreach buffer $buffers {
    set depth $depth_of([$buffer getName])
    set depth_max [expr {max($depth_max, $depth)}]
    lassign [walk_forward [[lindex [signal_iterms $buffer output] 0] getNet]] - found
    foreach load $found {
      lappend loads [list $load $depth]
    }
  }

  # Launching side: the driver, or the start points of its logic
  lassign $back kind object
  set launch_ports     {}
  set launch_macros    {}
  set launch_registers {}
  set launch_logic     0
  switch $kind {
    port     { lappend launch_ports $object }
    macro    { lappend launch_macros $object }
    register { lappend launch_registers $object }
    logic {
      set launch_logic 1
      set starts [fanin_starts $object]
      foreach start $starts {
        lassign $start start_kind start_object
        lappend launch_${start_kind}s $start_object
      }
    }
  }

  # Capturing side: terminal pins, or the end points of their logic
  set scan_pins       0
  set macro_pins      0
  set output_ports    0
  set open_cones      0
  set capture         {}
  set capture_pins    {}
  foreach entry $loads {
    lassign $entry load depth
    lassign $load load_kind term
    if {$load_kind eq "port"} {
      incr output_ports
      continue
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
      set ends [list $load]
    } else {
      set ends [fanout_ends $term]
      if {$ends eq ""} {
        incr open_cones
        continue
      }
    }
    foreach end $ends {
      lassign $end end_kind end_term
      if {$end_kind eq "port"} {
        incr output_ports
        continue
      }
      set end_inst [$end_term getInst]
      lappend capture_pins [list $end_term $depth]
      if {[[$end_inst getMaster] isBlock]} {
        incr macro_pins
      } elseif {[[$end_term getMTerm] getName] eq "SI"} {
        incr scan_pins
        lappend capture $end_inst
      } else {
        lappend capture $end_inst
      }
    }
  }

  # Cause, first match. A chain must end at registers or macros alone. One
  # that reaches a scan input counts as scan even where it also reaches data
  # pins, because the direct shift path sets the delay.
  set class "unclassified"
  set reason ""
  if {$kind ni {port register macro logic}} {
    set reason "driver: $kind"
  } elseif {$launch_logic && [llength $launch_registers] + [llength $launch_macros] + [llength $launch_ports] == 0} {
    set reason "logic driver [$object getName] with no start point within $cone_limit cells"
  } elseif {$open_cones > 0} {
    set reason "$open_cones loads lead into logic with no end point within $cone_limit cells"
  } elseif {$output_ports > 0 || [llength $capture] + $macro_pins == 0} {
    set reason "ends at $output_ports output ports, [llength $capture] registers and $macro_pins macro pins"
  } elseif {$kind eq "port"} {
    set class [port_class [$object getName]]
  } elseif {[llength $launch_macros] > 0 || $macro_pins > 0} {
    set class "macro"
  } elseif {[llength $launch_ports] > 0} {
    set class [port_class [[lindex $launch_ports 0] getName]]
  } else {
    set relation [gate_relation [concat $launch_registers $capture]]
    if {$relation eq ""} {
      set reason "a register's clock leads to neither a gate nor a clock port"
    } elseif {$scan_pins > 0} {
      set class "scan, $relation"
    } else {
      set class "other, $relation"
    }
    if {$relation eq "different gate"} {
      set pair "[gate_names $launch_registers] -> [gate_names $capture]"
      dict lappend gate_pairs $pair [list $class [llength $buffers]]
    }
  }
  if {$class eq "unclassified"} {
    lappend unclassified "$root_name: $reason"
  }

  lappend chains($class) [list [llength $buffers] $depth_max]
  foreach buffer $buffers {
    lappend details [list [$buffer getName] $depth_of([$buffer getName]) $root_name $class]
  }
  incr buffer_count($class) [llength $buffers]
  foreach entry $capture_pins {
    lassign $entry term depth
    lappend sink_depths [list $depth "[[$term getInst] getName]/[[$term getMTerm] getName]" $class]
  }
  if {[string match "port, *" $class]} {
    foreach register $capture {
      dict set port_captures [$register getName] $register
    }
  }
}

# ============================================================================
# Clock stages of the capturing registers
# ============================================================================

# Without parasitics the clock arrival is estimated from the tree's shape:
# the number of cells between the clock port and the register, the wire
# length along them (Manhattan, pin to pin) and the last hop from the leaf
# driver. Registers that capture the ports are set against all registers.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

proc clock_path {iterm} {
  set stages 0
  set length 0
  set leaf   ""
  set gated  0
  lassign [pin_xy $iterm] x y
  set net [$iterm getNet]
  while 1 {
    set port [input_port $net]
    if {$port ne ""} {
      return [list $stages [expr {double($length) / $::dbu}] [expr {double($leaf) / $::dbu}] $gated]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    lassign [pin_xy $driver] driver_x driver_y
    set hop [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$leaf eq ""} {
      set leaf $hop
    }
    incr length $hop
    incr stages
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      set gated 1
      set input [$inst findITerm CLK]
    } elseif {[is_transparent $inst]} {
      set input [lindex [signal_iterms $inst input] 0]
    } else {
      return ""
    }
    lassign [pin_xy $input] x y
    set net [$input getNet]
  }
}

proc clock_summary {registers} {
  set count 0
  set gated 0
  foreach key {stages length leaf} {
    set sum($key) 0.0
  }
  foreach register $registers {
    set iterm [$register findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set path [clock_path $iterm]
    if {$path eq ""} {
      continue
    }
    lassign $path stages length leaf is_gated
    set sum(stages) [expr {$sum(stages) + $stages}]
    set sum(length) [expr {$sum(length) + $length}]
    set sum(leaf)   [expr {$sum(leaf) + $leaf}]
    incr gated $is_gated
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [list $count $gated [expr {$sum(stages) / $count}] [expr {$sum(length) / $count}] \
    [expr {$sum(leaf) / $count}]]
}

set core_registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [is_gate $inst]} {
    continue
  }
  set source [register_gate $inst]
  if {$source eq "port core_clk" || [string match "gate *" $source]} {
    lappend core_registers $inst
  }
}

# ============================================================================
# Report
# ============================================================================

set lines {}
lappend lines "Hold buffers of $::env(HOLD_ODB)"
lappend lines ""
lappend lines "Buffers and inverters by name pattern"
lappend lines [format "  %-28s %7s  %s" pattern cells masters]
foreach pattern [lsort [dict keys $patterns]] {
  set masters [dict get $patterns $pattern]
  lappend lines [format "  %-28s %7d  %s" $pattern [llength $masters] [join [lsort -unique $masters] " "]]
}
lappend lines ""
lappend lines "Hold buffers, found by name (hold<index>): [llength $hold_buffers]"
set hold_masters [dict create]
foreach buffer $hold_buffers {
  dict incr hold_masters [[$buffer getMaster] getName]
}
foreach master [lsort [dict keys $hold_masters]] {
  lappend lines [format "  %-28s %7d" $master [dict get $hold_masters $master]]
}
lappend lines ""

proc summary {values} {
  set values [lsort -integer $values]
  set sum 0
  foreach value $values {
    incr sum $value
  }
  return [list [lindex $values 0] [expr {double($sum) / [llength $values]}] [lindex $values end]]
}

lappend lines "Chains by cause"
lappend lines [format "  %-24s %7s %8s %7s %7s %7s %10s" class chains buffers min mean max "max depth"]
set total_chains  0
set total_buffers 0
foreach class $class_order {
  set count [llength $chains($class)]
  incr total_chains $count
  incr total_buffers $buffer_count($class)
  if {$count == 0} {
    lappend lines [format "  %-24s %7d %8d %7s %7s %7s %10s" $class 0 0 - - - -]
    continue
  }
  lassign [summary [lmap chain $chains($class) {lindex $chain 0}]] low mean high
  lassign [summary [lmap chain $chains($class) {lindex $chain 1}]] - - deepest
  lappend lines [format "  %-24s %7d %8d %7d %7.2f %7d %10d" $class $count $buffer_count($class) \
    $low $mean $high $deepest]
}
lappend lines [format "  %-24s %7d %8d" total $total_chains $total_buffers]
lappend lines ""

lappend lines "Gate pairs of the different-gate chains, launch -> capture, first fifteen"
lappend lines [format "  %-62s %7s %8s %7s" pair chains buffers scan]
set ranked {}
dict for {pair entries} $gate_pairs {
  set buffers 0
  set scan 0
  foreach entry $entries {
    lassign $entry class count
    incr buffers $count
    if {[string match "scan, *" $class]} {
      incr scan
    }
  }
  lappend ranked [list $pair [llength $entries] $buffers $scan]
}
foreach entry [lrange [lsort -integer -decreasing -index 2 $ranked] 0 14] {
  lassign $entry pair count buffers scan
  lappend lines [format "  %-62s %7d %8d %7d" $pair $count $buffers $scan]
}
lappend lines ""

lappend lines "Sinks with the longest chains (hold buffers from the driver)"
lappend lines [format "  %5s  %-24s %s" depth class sink]
foreach entry [lrange [lsort -integer -decreasing -index 0 $sink_depths] 0 9] {
  lassign $entry depth name class
  lappend lines [format "  %5d  %-24s %s" $depth $class $name]
}
lappend lines ""

lappend lines "Clock path of the registers that capture the ports, from the placement"
lappend lines [format "  %-26s %9s %7s %8s %11s %9s" registers count gated stages "length um" "leaf um"]
foreach {label registers} [list "capturing port chains" [dict values $port_captures] "all of core_clk" $core_registers] {
  set figures [clock_summary $registers]
  if {$figures eq ""} {
    lappend lines [format "  %-26s %9d" $label 0]
    continue
  }
  lassign $figures count gated stages length leaf
  lappend lines [format "  %-26s %9d %7d %8.2f %11.1f %9.1f" $label $count $gated $stages $length $leaf]
}
lappend lines ""

if {[llength $unclassified] > 0} {
  lappend lines "Unclassified chains, first ten"
  foreach entry [lrange $unclassified 0 9] {
    lappend lines "  $entry"
  }
  lappend lines "hold_buffers: FAIL [llength $unclassified] chains unclassified"
} else {
  lappend lines "hold_buffers: PASS every chain classified"
}

# Every repair step names its cells hold<index> and none removes them, so
# the cells of the database are those of all steps so far
set over_limit 0
if {$hold_limit ne ""} {
  if {[llength $hold_buffers] > $hold_limit} {
    if {[pending_miss count]} {
      lappend lines "hold_buffers: OPEN [llength $hold_buffers] hold and delay cells, above HOLD_LIMIT $hold_limit ([pending_reason count])"
    } else {
      lappend lines "hold_buffers: FAIL [llength $hold_buffers] hold and delay cells, above HOLD_LIMIT $hold_limit"
      set over_limit 1
    }
    set missed {count}
  } else {
    lappend lines "hold_buffers: PASS [llength $hold_buffers] hold and delay cells, within HOLD_LIMIT $hold_limit"
    set missed {}
  }
  foreach line [pending_stale $missed] {
    lappend lines "hold_buffers: $line"
    set over_limit 1
  }
} elseif {[array size ::pending_key] > 0} {
  lappend lines "hold_buffers: FAIL HOLD_PENDING given without HOLD_LIMIT"
  set over_limit 1
}

# One puts for each line, because a long string written at once comes out
# of the tool's logger mangled
foreach line $lines {
  puts $line
}
if {[info exists ::env(HOLD_REPORT)]} {
  set handle [open $::env(HOLD_REPORT) w]
  puts $handle [join $lines \n]
  close $handle
}
if {[info exists ::env(HOLD_DETAIL)]} {
  set handle [open $::env(HOLD_DETAIL) w]
  puts $handle [format "%-40s %5s  %-40s %s" buffer depth root class]
  foreach entry [lsort -dictionary -index 0 $details] {
    puts $handle [format "%-40s %5d  %-40s %s" {*}$entry]
  }
  close $handle
}
exit [expr {[llength $unclassified] > 0 || $over_limit ? 1 : 0}]
