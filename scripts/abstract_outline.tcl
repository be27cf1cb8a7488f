# ----------------------------------------------------------------------------
# abstract_outline.tcl
# L outline and edge pin check for the LEF abstract
# ----------------------------------------------------------------------------

# Usage: OUTLINE_ODB=<db> OUTLINE_LEF_IN=<abstract> OUTLINE_LEF_OUT=<lef> openroad -exit scripts/abstract_outline.tcl
# write_abstract_lef ignores a polygon die: it covers the whole bounding box
# with obstructions. The die polygon is therefore added here as OVERLAP
# rectangles (LEF 5.8), and the obstructions are clipped to it.

proc fail {message} {
  puts "abstract_outline: FAIL $message"
  exit 1
}

foreach name {OUTLINE_ODB OUTLINE_LEF_IN OUTLINE_LEF_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {OUTLINE_ODB OUTLINE_LEF_IN} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Die polygon
# ============================================================================

set ring {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set corner [list [$point getX] [$point getY]]
  if {$corner ne [lindex $ring end]} {
    lappend ring $corner
  }
}
if {[lindex $ring 0] eq [lindex $ring end]} {
  set ring [lrange $ring 0 end-1]
}
if {[llength $ring] < 4} {
  fail "die polygon has [llength $ring] corners"
}

set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "die does not start at the origin"
}
set box_x [$die xMax]
set box_y [$die yMax]

# Edges, each {x0 y0 x1 y1}, every one horizontal or vertical
set edges {}
set count [llength $ring]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $ring $index] x0 y0
  lassign [lindex $ring [expr {($index + 1) % $count}]] x1 y1
  if {$x0 != $x1 && $y0 != $y1} {
    fail "die edge ($x0 $y0) to ($x1 $y1) is not rectilinear"
  }
  lappend edges [list $x0 $y0 $x1 $y1]
}

proc edge_name {edge} {
  global box_x box_y
  lassign $edge x0 y0 x1 y1
  if {$y0 == $y1} {
    if {$y0 == 0} {
      return bottom
    }
    if {$y0 == $box_y} {
      return top
    }
    return "notch, lower"
  }
  if {$x0 == 0} {
    return left
  }
  if {$x0 == $box_x} {
    return right
  }
  return "notch, left"
}

# Rectangles of the polygon, by horizontal slabs between corner heights.
# Slabs with the same extent are joined.
set heights [lsort -integer -unique [lmap corner $ring {lindex $corner 1}]]
set slabs {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach edge $edges {
    lassign $edge x0 y0 x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  set crossings [lsort -integer $crossings]
  foreach {left right} $crossings {
    lappend slabs [list $left $bottom $right $top]
  }
}
set rectangles {}
foreach slab $slabs {
  lassign $slab left bottom right top
  set joined 0
  for {set index 0} {$index < [llength $rectangles]} {incr index} {
    lassign [lindex $rectangles $index] rleft rbottom rright rtop
    if {$rleft == $left && $rright == $right && $rtop == $bottom} {
      lset rectangles $index [list $left $rbottom $right $top]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend rectangles $slab
  }
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {wide($x1 - $x0) * ($y1 - $y0)}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc inside_outline {box} {
  global rectangles
  set covered 0
  foreach rectangle $rectangles {
    set part [overlap $box $rectangle]
    if {$part ne {}} {
      incr covered [area $part]
    }
  }
  return [expr {$covered == [area $box]}]
}

# Edges that a pin's rectangle stands on
proc edges_touched {box} {
  global edges
  lassign $box x0 y0 x1 y1
  set touched {}
  foreach edge $edges {
    lassign $edge ex0 ey0 ex1 ey1
    if {$ex0 == $ex1} {
      if {($x0 == $ex0 || $x1 == $ex0) && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1)} {
        lappend touched $edge
      }
    } elseif {($y0 == $ey0 || $y1 == $ey0) && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1)} {
      lappend touched $edge
    }
  }
  return $touched
}

set outline_area 0
foreach rectangle $rectangles {
  incr outline_area [area $rectangle]
}
puts [format "Die polygon: %d corners, bounding box %.3f x %.3f um, %.1f um2, %d OVERLAP rectangles" \
  [llength $ring] [expr {$box_x / double($dbu)}] [expr {$box_y / double($dbu)}] \
  [expr {$outline_area / double($dbu) / $dbu}] [llength $rectangles]]

# ============================================================================
# Occupied layers
# ============================================================================

# With a polygon die, write_abstract_lef obstructs the whole box on every
# layer of the technology, M8 and M9 included, where the block has no metal.
# The occupied layers are therefore taken from a second abstract, written
# with the die set to its bounding box in this session's memory only.
$block setDieArea [odb::new_Rect 0 0 $box_x $box_y]
set box_lef [file join [file dirname $::env(OUTLINE_LEF_OUT)] box_die_abstract.lef]
write_abstract_lef -bloat_occupied_layers $box_lef
set handle [open $box_lef r]
set box_text [read $handle]
close $handle
file delete $box_lef
set occupied {}
set obstructions [string range $box_text [string first "\n  OBS" $box_text] end]
foreach {- layer} [regexp -all -inline -line {^\s*LAYER (\S+) ;} $obstructions] {
  lappend occupied $layer
}
if {![llength $occupied]} {
  fail "no occupied layer in the abstract of the bounding box"
}
puts "Occupied layers: $occupied"

# ============================================================================
# Abstract
# ============================================================================

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc database_units {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

set handle [open $::env(OUTLINE_LEF_IN) r]
set lines [split [read $handle] \n]
close $handle

set output {}
set section  ""
set pin_name ""
set layer    ""
set pin_edges    [dict create]
set misplaced    {}
set clipped_away 0
set size_seen    0
set dropped      [dict create]

foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]

  # Bounding box
  if {$keyword eq "SIZE"} {
    set width  [database_units [lindex $words 1]]
    set height [database_units [lindex $words 3]]
    if {$width != $box_x || $height != $box_y} {
      fail "abstract SIZE [lindex $words 1] x [lindex $words 3] differs from the die box"
    }
    set size_seen 1
    lappend output $line
    continue
  }

  # Sections
  if {$keyword eq "PIN"} {
    set section pin
    set pin_name [lindex $words 1]
    set pin_use  SIGNAL
    lappend output $line
    continue
  }
  if {$keyword eq "USE" && $section eq "pin"} {
    set pin_use [string trimright [lindex $words 1] ";"]
  }
  if {$keyword eq "OBS"} {
    set section obs
    lappend output $line
    continue
  }
  if {$keyword eq "END" && $section eq "obs" && [llength $words] == 1} {
    lappend output "    LAYER OVERLAP ;"
    foreach rectangle $rectangles {
      lappend output "     RECT  [join [lmap value $rectangle {microns $value}] { }] ;"
    }
    set section ""
    lappend output $line
    continue
  }
  if {$keyword eq "END" && $section eq "pin" && [lindex $words 1] eq $pin_name} {
    set section ""
  }
  if {$keyword eq "LAYER"} {
    set layer [lindex $words 1]
    if {$section eq "obs" && $layer ni $occupied} {
      dict set dropped $layer 1
      continue
    }
  }

  # Rectangles
  if {$keyword eq "RECT"} {
    set box [lmap value [lrange $words 1 4] {database_units $value}]
    if {$section eq "obs"} {
      if {$layer ni $occupied} {
        continue
      }
      set pieces {}
      foreach rectangle $rectangles {
        set part [overlap $box $rectangle]
        if {$part ne {}} {
          lappend pieces $part
        }
      }
      if {![llength $pieces]} {
        incr clipped_away
      }
      foreach piece $pieces {
        lappend output "     RECT  [join [lmap value $piece {microns $value}] { }] ;"
      }
      continue
    }
    if {$section eq "pin"} {
      if {![inside_outline $box]} {
        lappend misplaced "$pin_name outside the outline"
      } elseif {$pin_use eq "SIGNAL"} {
        set touched [edges_touched $box]
        if {![llength $touched]} {
          lappend misplaced "$pin_name on no edge"
        } else {
          set edge [lindex $touched 0]
          set wanted [expr {[lindex $edge 0] == [lindex $edge 2] ? "M4" : "M5"}]
          if {$layer ne $wanted} {
            lappend misplaced "$pin_name on $layer at the [edge_name $edge] edge"
          }
          dict lappend pin_edges "[edge_name $edge] $layer" $pin_name
        }
      }
    }
  }
  lappend output $line
}

if {!$size_seen} {
  fail "no SIZE in $::env(OUTLINE_LEF_IN)"
}
if {[llength $misplaced]} {
  puts "abstract_outline: [llength $misplaced] misplaced pin shapes"
  foreach entry [lrange $misplaced 0 19] {
    puts "  $entry"
  }
  fail "pins off the outline's edges"
}

# Signal pins by edge
puts [format "%-14s %-6s %5s" edge layer pins]
set signal_pins 0
foreach key [lsort [dict keys $pin_edges]] {
  set names [lsort -unique [dict get $pin_edges $key]]
  incr signal_pins [llength $names]
  puts [format "%-14s %-6s %5d" [lrange $key 0 end-1] [lindex $key end] [llength $names]]
}
set ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]]
if {$signal_pins != $ports} {
  fail "$signal_pins signal pins in the abstract, $ports signal ports in the database"
}
puts "Obstruction rectangles wholly in the notch, left out: $clipped_away"
puts "Obstructions left out on layers without metal: [lsort [dict keys $dropped]]"

set handle [open $::env(OUTLINE_LEF_OUT) w]
puts -nonewline $handle [join $output \n]
close $handle
puts "abstract_outline: PASS $signal_pins signal pins on the outline's edges, written $::env(OUTLINE_LEF_OUT)"
