# ----------------------------------------------------------------------------
# detail_place.tcl
# Supplies of new cells and density by lane region
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set um    [expr {1.0 / $dbu}]

# Port and repair buffers came after the grid
global_connect

# ============================================================================
# Region density
# ============================================================================

# Cell and macro area over the area of each region of the L, with the cells
# of each lane counted where they stand
set core    [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set mid_x   [expr {($core_x0 + $core_x1) / 2}]
set mid_y   [expr {($core_y0 + $core_y1) / 2}]
set notch_x0 [expr {$core_x1 - round($::env(NAROK_NOTCH_WIDTH) * $dbu)}]

set regions [list \
  "upper arm"        $core_x0 $mid_y   $notch_x0 $core_y1 \
  "lower band left"  $core_x0 $core_y0 $mid_x    $mid_y \
  "lower band right" $mid_x   $core_y0 $core_x1  $mid_y]

foreach {name x0 y0 x1 y1} $regions {
  set used($name) 0.0
}
foreach lane {0 1 2} {
  set lane_area($lane) 0.0
  set lane_home($lane) 0.0
}
set homes {0 "upper arm" 1 "lower band left" 2 "lower band right"}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {[$master getWidth] * $um * [$master getHeight] * $um}]
  set region ""
  foreach {name x0 y0 x1 y1} $regions {
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set region $name
      set used($name) [expr {$used($name) + $area}]
    }
  }
  if {[regexp {^u_lane(\d)[/.]} [$inst getName] -> lane]} {
    set lane_area($lane) [expr {$lane_area($lane) + $area}]
    if {$region eq [dict get $homes $lane]} {
      set lane_home($lane) [expr {$lane_home($lane) + $area}]
    }
  }
}

puts "Region density after placement"
foreach {name x0 y0 x1 y1} $regions {
  set area [expr {($x1 - $x0) * $um * ($y1 - $y0) * $um}]
  puts [format "  %-17s %8.0f um2 used of %8.0f um2, %5.1f%%" $name $used($name) $area [expr {100 * $used($name) / $area}]]
}
foreach lane {0 1 2} {
  puts [format "  lane %d            %8.0f um2, %5.1f%% of it in its own region" \
    $lane $lane_area($lane) [expr {100 * $lane_home($lane) / $lane_area($lane)}]]
}
