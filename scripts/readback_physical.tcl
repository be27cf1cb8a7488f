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

# The netlist reader keeps the escapes of hierarchical and bus names
# (u_core_regs\/_1520_, config_band\[0\]), which the database has not
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Instance pins and input ports that drive a net, as inst/pin and "port NAME"
proc net_drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found "port [plain [$bterm getName]]"
    }
  }
  return [lsort $found]
}

# Drivers of every signal net and the net of every signal port
proc connectivity {block} {
  set drivers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set drivers [plain [$net getName]] [net_drivers $net]
    }
  }
  set port_nets [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    dict set port_nets [plain [$bterm getName]] [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
  }
  return [list drivers $drivers port_nets $port_nets]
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

  set connections [connectivity $block]

  set handle [open $::env(READBACK_EXPECT) w]
  puts $handle [list dbu [$block getDbUnitsPerMicron] die [box_list [$block getDieArea]] ring $ring \
    ports $ports logic $logic macros $macros {*}$connections]
  close $handle
  puts "readback_physical: recorded [dict size $ports] ports, $logic logic instances, $macros macros\
    and the drivers of [dict size [dict get $connections drivers]] signal nets of $::env(READBACK_ODB)"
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

# Drivers and port nets
set expected_drivers   [dict get $expect drivers]
set expected_port_nets [dict get $expect port_nets]
set linked_connections [connectivity $block]
set netlist_drivers    [dict get $linked_connections drivers]
set netlist_port_nets  [dict get $linked_connections port_nets]

proc driver_text {drivers} {
  return [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}]
}

set multiple_drivers {}
foreach {side given} [list database $expected_drivers netlist $netlist_drivers] {
  dict for {name drivers} $given {
    if {[llength $drivers] > 1} {
      lappend multiple_drivers "net $name has [llength $drivers] drivers in the $side: [driver_text $drivers]"
    }
  }
}

# A net joined to another under one name shows as changed drivers on the
# kept net and as missing on the other
set driver_differences {}
set compared_nets 0
foreach name [lsort -unique [concat [dict keys $expected_drivers] [dict keys $netlist_drivers]]] {
  if {![dict exists $netlist_drivers $name]} {
    lappend driver_differences "net $name, driven by [driver_text [dict get $expected_drivers $name]]\
      in the database, is not in the netlist"
  } elseif {![dict exists $expected_drivers $name]} {
    lappend driver_differences "net $name, driven by [driver_text [dict get $netlist_drivers $name]]\
      in the netlist, is not in the database"
  } else {
    incr compared_nets
    if {[dict get $netlist_drivers $name] ne [dict get $expected_drivers $name]} {
      lappend driver_differences "net $name is driven by [driver_text [dict get $netlist_drivers $name]]\
        in the netlist and by [driver_text [dict get $expected_drivers $name]] in the database"
    }
  }
}

set port_differences {}
foreach port [lsort -unique [concat [dict keys $expected_port_nets] [dict keys $netlist_port_nets]]] {
  set database_net [expr {[dict exists $expected_port_nets $port] ? [dict get $expected_port_nets $port] : "(no port)"}]
  set netlist_net  [expr {[dict exists $netlist_port_nets $port] ? [dict get $netlist_port_nets $port] : "(no port)"}]
  if {$database_net ne $netlist_net} {
    lappend port_differences "port $port is on net $netlist_net in the netlist and on $database_net in the database"
  }
}
lappend problems {*}$multiple_drivers {*}$driver_differences {*}$port_differences

# ============================================================================
# Result
# ============================================================================

puts [format "Macro narok_tad: %.3f x %.3f um, OVERLAP %d rectangles over %.1f um2 (die polygon %.1f um2)" \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  $overlap_boxes [expr {$overlap_area / double($dbu) / $dbu}] [expr {$die_area / double($dbu) / $dbu}]]
puts "Obstruction rectangles by layer: $obstruction_layers"
puts "Pins: $pin_count, matching the database's ports in direction, layer and shape"
puts "Netlist: $linked instances linked, $linked_macros macros, [dict size $netlist_ports] ports"
puts "Nets: $compared_nets of [dict size $expected_drivers] compared by driver, [llength $driver_differences]\
  differing, [llength $multiple_drivers] with more than one driver, [llength $port_differences] ports on another net"

if {[llength $problems]} {
  foreach problem [lrange $problems 0 29] {
    puts "  fault: $problem"
  }
  fail "[llength $problems] differences between the views and the database"
}
puts "readback_physical: PASS"
