# ----------------------------------------------------------------------------
# macros.tcl
# Register files placed by lane region
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set um    [expr {1.0 / $dbu}]

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] * $um}]
set core_y0 [expr {[$core yMin] * $um}]
set core_x1 [expr {[$core xMax] * $um}]
set core_y1 [expr {[$core yMax] * $um}]
set core_width [expr {$core_x1 - $core_x0}]
set notch_width $::env(NAROK_NOTCH_WIDTH)

# ============================================================================
# Grid and spacing
# ============================================================================

# Macro origins stand on the sites and rows, and y also on a multiple of the
# M4 track pitch, so that every pin on the left edge (at 0.048 + n * 0.144)
# lies on an M4 track. Both hold on a 2.16 um grid in y.
set site_width 0.054
set y_grid     2.16
set halo       2.0
set channel    12.0
set back_gap   [expr {2 * $halo}]
set mouth      5.0

# ============================================================================
# Lanes
# ============================================================================

# Lane 0 (source address) takes the upper arm, flush with the top edge.
# Lanes 1 and 2 split the lower band at mid-width, flush with the bottom edge.
# Each lane's state macro faces the middle of the block, where its lane logic
# joins the hash at the inside corner.
set lane_centre(0) [expr {$core_x0 + ($core_width - $notch_width) / 2}]
set lane_centre(1) [expr {$core_x0 + $core_width / 4}]
set lane_centre(2) [expr {$core_x0 + 3 * $core_width / 4}]
set lane_edge(0)   top
set lane_edge(1)   bottom
set lane_edge(2)   bottom
set state_side(0)  right
set state_side(1)  right
set state_side(2)  left

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeregfile_* $master]} {
    continue
  }
  if {![regexp {^u_lane(\d)/u_(count_mem_lo|count_mem_hi|state_mem)/} [$inst getName] -> lane role]} {
    utl::error FLW 920 "Macro [$inst getName] belongs to no lane"
  }
  set macro($lane,$role) $inst
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set placed 0
foreach lane {0 1 2} {
  foreach role {count_mem_lo count_mem_hi state_mem} {
    if {![info exists macro($lane,$role)]} {
      utl::error FLW 921 "Lane $lane has no $role macro"
    }
  }
  set macro_width [expr {[[$macro($lane,count_mem_lo) getMaster] getWidth] * $um}]

  # The count pair faces its channel, and the state macro stands back to back
  # with it on the side of the lane logic. Offsets from the core's left edge
  # are whole sites.
  set group_width [expr {3 * $macro_width + $channel + $back_gap}]
  set x [snap_down [expr {$lane_centre($lane) - $group_width / 2 - $core_x0}] $site_width]
  set slots {}
  if {$state_side($lane) eq "left"} {
    lappend slots state_mem R0 $x
    set x [snap_up [expr {$x + $macro_width + $back_gap}] $site_width]
  }
  lappend slots count_mem_lo MY $x
  set x [snap_up [expr {$x + $macro_width + $channel}] $site_width]
  lappend slots count_mem_hi R0 $x
  if {$state_side($lane) eq "right"} {
    lappend slots state_mem MY [snap_up [expr {$x + $macro_width + $back_gap}] $site_width]
  }

  foreach {role orient offset} $slots {
    set inst $macro($lane,$role)
    set x [expr {$core_x0 + $offset}]
    set height [expr {[[$inst getMaster] getHeight] * $um}]
    if {$lane_edge($lane) eq "top"} {
      set y [snap_down [expr {$core_y1 - $height}] $y_grid]
    } else {
      set y [snap_up $core_y0 $y_grid]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Lane %d %-13s %-18s %-2s at (%8.3f, %8.3f) um" $lane $role [[$inst getMaster] getName] $orient $x $y]
    incr placed
  }

  # Soft blockage over the channel's open end, so that its routes can enter
  set channel_x0 [expr {[[$macro($lane,count_mem_lo) getBBox] xMax] * $um}]
  set channel_x1 [expr {[[$macro($lane,count_mem_hi) getBBox] xMin] * $um}]
  if {$lane_edge($lane) eq "top"} {
    set mouth_y1 [expr {[[$macro($lane,count_mem_lo) getBBox] yMin] * $um}]
    set mouth_y0 [expr {$mouth_y1 - $mouth}]
  } else {
    set mouth_y0 [expr {[[$macro($lane,count_mem_lo) getBBox] yMax] * $um}]
    set mouth_y1 [expr {$mouth_y0 + $mouth}]
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_x0 * $dbu)}] [expr {round($mouth_y0 * $dbu)}] \
    [expr {round($channel_x1 * $dbu)}] [expr {round($mouth_y1 * $dbu)}]]
  $blockage setSoft
}

# Halos keep cells clear of every macro
set halo_dbu [expr {round($halo * $dbu)}]
foreach key [array names macro] {
  odb::dbBox_create $macro($key) $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

puts "Macros placed: $placed"
