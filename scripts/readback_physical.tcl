# ----------------------------------------------------------------------------
# readback_physical.tcl
# LEF abstract and netlist read back against the database
# ----------------------------------------------------------------------------

# Usage: READBACK_PHASE=database READBACK_ODB=<db> READBACK_EXPECT=<record> openroad -exit scripts/readback_physical.tcl
#        READBACK_PHASE=views READBACK_EXPECT=<record> READBACK_LEF=<lef> READBACK_NETLIST=<v>
#        READBACK_WORK=<folder> $(ORFS) run RUN_SCRIPT=scripts/readback_physical.tcl

proc fail {message} {
  puts "readback_physical: FAIL $message"
  exit 1
}

foreach name {READBACK_PHASE READBACK_EXPECT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc signal_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Database phase
# ============================================================================

if {$::env(READBACK_PHASE) eq "database"} {
  if {![info exists ::env(READBACK_ODB)] || ![file readable $::env(READBACK_ODB)]} {
    fail "no readable database in READBACK_ODB"
  }
  read_db $::env(READBACK_ODB)
  set block [ord::get_db_block]

  set ring {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend ring [list [$point getX] [$point getY]]
  }

  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box]]
      }
    }
    dict set ports [$bterm getName] [list type [$bterm getSigType] direction [$bterm getIoType] shapes $shapes]
  }

  set logic 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    }
    if {[signal_pins $master]} {
      incr logic
    }
  }

  set handle [open $::env(READBACK_EXPECT) w]
  puts $handle [list dbu [$block getDbUnitsPerMicron] die [box_list [$block getDieArea]] ring $ring \
    ports $ports logic $logic macros $macros]
  close $handle
  puts "readback_physical: recorded [dict size $ports] ports, $logic logic instances and $macros macros\
    of $::env(READBACK_ODB)"
  exit 0
}

# ============================================================================
# Views phase
# ============================================================================

foreach name {READBACK_LEF READBACK_NETLIST READBACK_WORK} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {READBACK_EXPECT READBACK_LEF READBACK_NETLIST} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set handle [open $::env(READBACK_EXPECT) r]
set expect [read $handle]
close $handle
set dbu [dict get $expect dbu]

# The platform's technology LEF has its OVERLAP layer commented out, so the
# abstract's outline would be dropped with ODB-0176. A copy with the layer
# defined is read instead.
set handle [open $::env(TECH_LEF) r]
set technology [read $handle]
close $handle
set enabled [regsub -all -line {^#(LAYER OVERLAP|  TYPE OVERLAP ;|END OVERLAP)$} $technology {\1} technology]
if {$enabled != 3} {
  fail "OVERLAP layer not found commented out in $::env(TECH_LEF), $enabled of 3 lines"
}
set technology_copy [file join $::env(READBACK_WORK) [file tail $::env(TECH_LEF)]]
set handle [open $technology_copy w]
puts -nonewline $handle $technology
close $handle

if {[catch {
  read_lef $technology_copy
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(READBACK_LEF)
} message]} {
  fail "read_lef: $message"
}

set db [ord::get_db]
set master [$db findMaster narok_tad]
if {$master eq "NULL"} {
  fail "no macro narok_tad in $::env(READBACK_LEF)"
}
set problems {}

# Outline
set die [dict get $expect die]
if {[$master getType] ne "BLOCK"} {
  lappend problems "macro class [$master getType], not BLOCK"
}
if {[$master getWidth] != [lindex $die 2] - [lindex $die 0] || [$master getHeight] != [lindex $die 3] - [lindex $die 1]} {
  lappend problems "macro size [$master getWidth] x [$master getHeight] differs from the die box $die"
}

# Area of the die polygon by the shoelace formula
set ring [dict get $expect ring]
set twice 0
foreach a [lrange $ring 0 end-1] b [lrange $ring 1 end] {
  set twice [expr {$twice + wide([lindex $a 0]) * [lindex $b 1] - wide([lindex $b 0]) * [lindex $a 1]}]
}
set die_area [expr {abs($twice) / 2}]

proc inside_ring {x y} {
  global ring
  set inside 0
  foreach a [lrange $ring 0 end-1] b [lrange $ring 1 end] {
    lassign $a ax ay
    lassign $b bx by
    if {$ax == $bx && $x < $ax && $y > min($ay, $by) && $y < max($ay, $by)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc box_inside_ring {box} {
  lassign $box x0 y0 x1 y1
  foreach x [list [expr {$x0 + 0.5}] [expr {($x0 + $x1) / 2.0}] [expr {$x1 - 0.5}]] {
    foreach y [list [expr {$y0 + 0.5}] [expr {($y0 + $y1) / 2.0}] [expr {$y1 - 0.5}]] {
      if {![inside_ring $x $y]} {
        return 0
      }
    }
  }
  return 1
}

set overlap_area 0
set overlap_boxes 0
set obstruction_layers {}
set outside {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set shape [box_list $box]
  if {$layer eq "OVERLAP"} {
    incr overlap_boxes
    incr overlap_area [expr {wide([lindex $shape 2] - [lindex $shape 0]) * ([lindex $shape 3] - [lindex $shape 1])}]
  } else {
    dict incr obstruction_layers $layer
  }
  if {![box_inside_ring $shape]} {
    lappend outside "$layer $shape"
  }
}
if {$overlap_boxes == 0} {
  lappend problems "no OVERLAP obstruction loaded"
} elseif {$overlap_area != $die_area} {
  lappend problems "OVERLAP covers $overlap_area dbu2, the die polygon $die_area dbu2"
}
if {[llength $outside]} {
  lappend problems "[llength $outside] obstructions outside the die polygon, first [lindex $outside 0]"
}

# Nothing of the block stands above its supply pins, which are its top metal
set technology_db [$db getTech]
set top_level 0
dict for {name port} [dict get $expect ports] {
  foreach shape [dict get $port shapes] {
    set top_level [expr {max($top_level, [[$technology_db findLayer [lindex $shape 0]] getRoutingLevel])}]
  }
}
dict for {layer count} $obstruction_layers {
  if {[[$technology_db findLayer $layer] getRoutingLevel] > $top_level} {
    lappend problems "$count obstructions on $layer, above the block's top pin layer"
  }
}

# Pins against the database's ports
set ports [dict get $expect ports]
set pin_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $ports $name]} {
    lappend problems "pin $name is not a port of the database"
    continue
  }
  incr pin_count
  set port [dict get $ports $name]
  if {[$mterm getIoType] ne [dict get $port direction]} {
    lappend problems "pin $name is [$mterm getIoType], the port [dict get $port direction]"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box]]
    }
  }
  if {[lsort $shapes] ne [lsort [dict get $port shapes]]} {
    lappend problems "pin $name shapes [lrange [lsort $shapes] 0 1] differ from the port's [lrange [lsort [dict get $port shapes]] 0 1]"
  }
}
if {$pin_count != [dict size $ports]} {
  lappend problems "$pin_count pins for [dict size $ports] ports"
}

# ============================================================================
# Netlist
# ============================================================================

if {[catch {
  read_verilog $::env(READBACK_NETLIST)
  link_design narok_tad
} message]} {
  fail "netlist does not link: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "netlist linked no block"
}
set linked 0
set linked_macros 0
foreach inst [$block getInsts] {
  incr linked
  if {[[$inst getMaster] isBlock]} {
    incr linked_macros
  }
}
if {$linked != [dict get $expect logic]} {
  lappend problems "netlist links $linked instances, the database has [dict get $expect logic] logic instances"
}
if {$linked_macros != [dict get $expect macros]} {
  lappend problems "netlist links $linked_macros macros, the database has [dict get $expect macros]"
}
set netlist_ports [dict create]
foreach bterm [$block getBTerms] {
  dict set netlist_ports [$bterm getName] [$bterm getIoType]
}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[dict get $ports $name type] ni {SIGNAL CLOCK}} {
    continue
  }
  if {![dict exists $netlist_ports $name]} {
    lappend problems "pin $name is not a port of the netlist"
  } elseif {[dict get $netlist_ports $name] ne [$mterm getIoType]} {
    lappend problems "pin $name is [$mterm getIoType], the netlist port [dict get $netlist_ports $name]"
  }
}

# ============================================================================
# Result
# ============================================================================

puts [format "Macro narok_tad: %.3f x %.3f um, OVERLAP %d rectangles over %.1f um2 (die polygon %.1f um2)" \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  $overlap_boxes [expr {$overlap_area / double($dbu) / $dbu}] [expr {$die_area / double($dbu) / $dbu}]]
puts "Obstruction rectangles by layer: $obstruction_layers"
puts "Pins: $pin_count, matching the database's ports in direction, layer and shape"
puts "Netlist: $linked instances linked, $linked_macros macros, [dict size $netlist_ports] ports"

if {[llength $problems]} {
  foreach problem [lrange $problems 0 29] {
    puts "  $problem"
  }
  fail "[llength $problems] differences between the views and the database"
}
puts "readback_physical: PASS"
