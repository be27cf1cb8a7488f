# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed layout and flow settings against the floorplan targets
# ----------------------------------------------------------------------------

# Run by make check-floorplan on the placed database and by make signoff on
# the final one. Any failed check or unreadable input ends with a non-zero
# exit.

set failures 0

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

proc stop {message} {
  puts "FAIL  $message"
  puts "check_floorplan: FAILED"
  exit 1
}

# Settings of a make file, as written (export NAME = value)
proc read_settings {path} {
  if {[catch {open $path} handle]} {
    stop "cannot read $path: $handle"
  }
  set settings {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  return $settings
}

proc setting {settings name} {
  if {![dict exists $settings $name]} {
    stop "setting $name is missing"
  }
  return [dict get $settings $name]
}

proc report {name detail} {
  puts [format "INFO  %-22s %s" $name $detail]
}

# Corners of a polygon given as x y pairs, without the closing point and
# without points on a straight edge, sorted so that two outlines compare
proc corners {coordinates} {
  set points {}
  foreach {x y} $coordinates {
    if {[llength $points] == 0 || [lindex $points end] ne [list $x $y]} {
      lappend points [list $x $y]
    }
  }
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set count [llength $points]
  set kept {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points [expr {($index + $count - 1) % $count}]] ax ay
    lassign [lindex $points $index] bx by
    lassign [lindex $points [expr {($index + 1) % $count}]] cx cy
    if {($bx - $ax) * ($cy - $by) != ($by - $ay) * ($cx - $bx)} {
      lappend kept [list $bx $by]
    }
  }
  return [lsort $kept]
}

# L with its notch in the upper right corner
proc l_corners {x0 y0 x1 y1 notch_x notch_y} {
  return [corners [list $x0 $y0 $x1 $y0 $x1 $notch_y $notch_x $notch_y $notch_x $y1 $x0 $y1]]
}

proc polygon_area {coordinates} {
  set twice 0.0
  set count [expr {[llength $coordinates] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set next [expr {($index + 1) % $count}]
    set twice [expr {$twice + [lindex $coordinates [expr {2 * $index}]] * [lindex $coordinates [expr {2 * $next + 1}]] \
      - [lindex $coordinates [expr {2 * $next}]] * [lindex $coordinates [expr {2 * $index + 1}]]}]
  }
  return [expr {abs($twice) / 2}]
}

# Coordinates of an outline setting in whole units of 1/scale um
proc scaled {values scale} {
  return [lmap value $values {expr {round($value * $scale)}}]
}

proc polygon_coordinates {polygon} {
  set points [$polygon getPoints]
  set coordinates {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend coordinates [$point getX] [$point getY]
  }
  return $coordinates
}

foreach name {CHECK_ODB CHECK_CONFIG CHECK_OUTLINE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

# ============================================================================
# Targets
# ============================================================================

# The specification's figures. Utilisation is the synthesized netlist's
# standard-cell area and the macro area over the core L. The outline is the
# smallest die at which that figure is at most 52%. One step of its height
# (two rows) changes the core L by about 145 um2, half a point, so the
# figure stands between 51.5% and 52%. It is held to 52% -1/+0, which leaves
# room for a larger step at a smaller synthesis result. Scan flops, port and
# repair buffers, the clock tree, hold buffers and taps come after the
# outline is frozen, so the placed or routed figure is reported by cell
# class and not held. The die box is held to the sign-off limit of
# 20,500 um2.
set target_utilisation 52.0
set utilisation_below  1.0
set box_aspect         1.5
set aspect_tolerance   0.001
set notch_width_share  0.4
set notch_height_share 0.5
set die_area_limit     20500.0
set chain_count        16
set top_routing_layer  M7

# Placement grid
set site_width 0.054
set row_height 0.27

# Macros stand flush with their edge within one period of the 2.16 um grid
# on which rows and M4 tracks meet, and a lane's count macros face each other
# across a channel of about 12 um.
set flush_gap     2.16
set channel_width 12.0
set channel_slack 1.0
set macro_halo    2.0

set config  [read_settings $::env(CHECK_CONFIG)]
set outline [read_settings $::env(CHECK_OUTLINE)]

# ============================================================================
# Flow settings
# ============================================================================

set max_layer [setting $config MAX_ROUTING_LAYER]
result [expr {$max_layer eq $top_routing_layer}] routing_layers "MAX_ROUTING_LAYER $max_layer, limit $top_routing_layer"

set planned [setting $outline NAROK_UTILISATION]
result [expr {abs($planned - $target_utilisation) < 0.05}] planned_utilisation \
  "outline sized for $planned%, target $target_utilisation%"

set width        [setting $outline NAROK_DIE_WIDTH]
set height       [setting $outline NAROK_DIE_HEIGHT]
set notch_width  [setting $outline NAROK_NOTCH_WIDTH]
set notch_height [setting $outline NAROK_NOTCH_HEIGHT]
set margin       [setting $outline NAROK_MARGIN]
set die_setting  [setting $outline DIE_AREA]
set core_setting [setting $outline CORE_AREA]

result [expr {abs($width / $height / $box_aspect - 1) <= $aspect_tolerance}] box_aspect \
  [format "die box %.3f x %.3f um, ratio %.4f" $width $height [expr {$width / $height}]]
result [expr {abs($notch_width - $notch_width_share * $width) < $site_width &&
              abs($notch_height - $notch_height_share * $height) < $row_height}] \
  notch_size [format "%.3f x %.3f um, %.2f%% x %.2f%% of the box" $notch_width $notch_height \
  [expr {100 * $notch_width / $width}] [expr {100 * $notch_height / $height}]]
result [expr {$width * $height <= $die_area_limit}] die_area \
  [format "die box %.2f um2, limit %.0f um2" [expr {$width * $height}] $die_area_limit]

# Outline points to the nanometre
set die_expected [l_corners 0 0 [expr {round($width * 1000)}] [expr {round($height * 1000)}] \
  [expr {round(($width - $notch_width) * 1000)}] [expr {round(($height - $notch_height) * 1000)}]]
set margin_nm [expr {round($margin * 1000)}]
set core_expected [l_corners $margin_nm $margin_nm \
  [expr {round($width * 1000) - $margin_nm}] [expr {round($height * 1000) - $margin_nm}] \
  [expr {round(($width - $notch_width) * 1000) - $margin_nm}] [expr {round(($height - $notch_height) * 1000) - $margin_nm}]]
result [expr {[corners [scaled $die_setting 1000]] eq $die_expected}] die_points \
  "DIE_AREA $die_setting"
result [expr {[corners [scaled $core_setting 1000]] eq $core_expected}] core_points \
  "CORE_AREA $core_setting"

set synth_cell_area [setting $outline NAROK_SYNTH_CELL_AREA]
set synth_macro_area [setting $outline NAROK_MACRO_AREA]
set core_l_setting [polygon_area $core_setting]
set synth_utilisation [expr {100 * ($synth_cell_area + $synth_macro_area) / $core_l_setting}]
result [expr {$synth_utilisation <= $target_utilisation && $synth_utilisation >= $target_utilisation - $utilisation_below}] \
  synthesized_utilisation [format "%.2f%%, %.2f um2 cells and %.2f um2 macros over the core L of %.2f um2, target %.1f -%.1f/+0" \
  $synth_utilisation $synth_cell_area $synth_macro_area $core_l_setting $target_utilisation $utilisation_below]

# ============================================================================
# Database
# ============================================================================

if {![file readable $::env(CHECK_ODB)]} {
  stop "cannot read $::env(CHECK_ODB)"
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  stop "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set um    [expr {1.0 / $dbu}]

# Die L
set die     [$block getDieArea]
set die_x0  [$die xMin]
set die_y0  [$die yMin]
set die_x1  [$die xMax]
set die_y1  [$die yMax]
set die_polygon [polygon_coordinates [$block getDieAreaPolygon]]
set die_corners [corners $die_polygon]

# The notch is taken from the die's own corners. A die that is no L gets the
# notch of the settings, so that the checks below still run.
set inner_x {}
set inner_y {}
foreach point $die_corners {
  lassign $point x y
  if {$x != $die_x0 && $x != $die_x1 && $x ni $inner_x} {
    lappend inner_x $x
  }
  if {$y != $die_y0 && $y != $die_y1 && $y ni $inner_y} {
    lappend inner_y $y
  }
}
if {[llength $inner_x] == 1 && [llength $inner_y] == 1} {
  set die_notch_x0 [lindex $inner_x 0]
  set die_notch_y0 [lindex $inner_y 0]
} else {
  set die_notch_x0 [expr {$die_x1 - round($notch_width * $dbu)}]
  set die_notch_y0 [expr {$die_y1 - round($notch_height * $dbu)}]
}
set die_is_l [expr {$die_corners eq [l_corners $die_x0 $die_y0 $die_x1 $die_y1 $die_notch_x0 $die_notch_y0]}]
set box_width  [expr {($die_x1 - $die_x0) * $um}]
set box_height [expr {($die_y1 - $die_y0) * $um}]
set die_notch_width  [expr {($die_x1 - $die_notch_x0) * $um}]
set die_notch_height [expr {($die_y1 - $die_notch_y0) * $um}]

result [expr {$die_is_l && abs($box_width / $box_height / $box_aspect - 1) <= $aspect_tolerance &&
              abs($die_notch_width - $notch_width_share * $box_width) < $site_width &&
              abs($die_notch_height - $notch_height_share * $box_height) < $row_height}] \
  die_outline [format "%d corners, box %.3f x %.3f um (ratio %.4f), %s %.3f x %.3f um (%.2f%% x %.2f%%)" \
  [llength $die_corners] $box_width $box_height [expr {$box_width / $box_height}] \
  [expr {$die_is_l ? "notch in the upper right" : "no L, notch of the settings"}] $die_notch_width $die_notch_height \
  [expr {100 * $die_notch_width / $box_width}] [expr {100 * $die_notch_height / $box_height}]]
result [expr {$die_corners eq [corners [scaled $die_setting $dbu]]}] die_setting "die L of the database as DIE_AREA"
result [expr {$box_width * $box_height <= $die_area_limit}] database_die_area \
  [format "die box %.2f um2, limit %.0f um2" [expr {$box_width * $box_height}] $die_area_limit]

# Core L, with the notch grown by the margin
set inset [expr {round($margin * $dbu)}]
set core    [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set notch_x0 [expr {$die_notch_x0 - $inset}]
set notch_y0 [expr {$die_notch_y0 - $inset}]
set mid_x    [expr {($core_x0 + $core_x1) / 2}]
set mid_y    [expr {($core_y0 + $core_y1) / 2}]
set core_polygon [polygon_coordinates [$block getCoreAreaPolygon]]
set core_corners [corners $core_polygon]
set core_l_area  [expr {[polygon_area $core_polygon] * $um * $um}]

result [expr {$core_corners eq [l_corners [expr {$die_x0 + $inset}] [expr {$die_y0 + $inset}] \
                [expr {$die_x1 - $inset}] [expr {$die_y1 - $inset}] $notch_x0 $notch_y0]}] \
  core_outline [format "%d corners, die L inset by %.3f um, core notch from (%.3f, %.3f) um, %.2f um2" \
  [llength $core_corners] [expr {$inset * $um}] [expr {$notch_x0 * $um}] [expr {$notch_y0 * $um}] $core_l_area]
result [expr {$core_corners eq [corners [scaled $core_setting $dbu]]}] core_setting "core L of the database as CORE_AREA"

set routing_level [$block getMaxRoutingLayer]
set level_layer ""
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == $routing_level && $routing_level > 0} {
    set level_layer [$layer getName]
  }
}
result [expr {$level_layer eq $top_routing_layer}] database_routing "top routing layer in the database: $level_layer"

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# ============================================================================
# Placement and utilisation
# ============================================================================

# Cell classes added after synthesis, by the names the tools give them
proc cell_class {inst master_name} {
  set leaf [lindex [split [string map {\\/ |} [$inst getName]] /] end]
  if {[string match TAPCELL* $master_name] || [regexp {^(TAP_|PHY_EDGE)} $leaf]} {
    return taps
  }
  if {[regexp {^(clkbuf|clkload|delaybuf)} $leaf]} {
    return clock
  }
  if {[regexp {^hold[0-9]+$} $leaf] || [string match HB* $master_name]} {
    return hold
  }
  if {[regexp {^(input|output)[0-9]+$|^port_buffer_[0-9]+$} $leaf]} {
    return port
  }
  if {[regexp {^(place|rebuffer|split|wire|load_slew|max_cap|max_length|fanout|gain|repair)[0-9]+$|^clone_} $leaf]} {
    return repair
  }
  if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return clock
      }
    }
  }
  return synthesized
}

set classes {scan clock hold port repair resized taps}
foreach class [concat $classes synthesized fill] {
  set class_count($class) 0
  set class_area($class)  0.0
}

set cell_area   0.0
set macro_area  0.0
set unplaced    0
set in_notch    {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[overlaps [$inst getBBox] $notch_x0 $notch_y0 $die_x1 $die_y1]} {
    lappend in_notch [$inst getName]
  }
  set area [expr {[$master getWidth] * $um * [$master getHeight] * $um}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    set class fill
  } else {
    set class [cell_class $inst $name]
    set cell_area [expr {$cell_area + $area}]
  }
  incr class_count($class)
  set class_area($class) [expr {$class_area($class) + $area}]
  if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} $name -> size threshold]} {
    set plain [[ord::get_db] findMaster "DFFHQNx${size}_ASAP7_75t_$threshold"]
    incr class_count(scan)
    set class_area(scan) [expr {$class_area(scan) + $area - [$plain getWidth] * $um * [$plain getHeight] * $um}]
  }
}

result [expr {$unplaced == 0}] placed "$unplaced instances without a place"
set placement_errors [catch {check_placement} message]
result [expr {!$placement_errors}] legal_placement [expr {$placement_errors ? $message : "check_placement clean"}]

# The rest of the growth is the resizing of the synthesized cells, less the
# synthesized buffers that the flow removed. Its count is the synthesized
# cells still present.
set class_area(resized) [expr {$class_area(synthesized) - $class_area(scan) - $synth_cell_area}]
set class_count(resized) $class_count(synthesized)

set utilisation      [expr {100 * ($cell_area + $macro_area) / $core_l_area}]
set base_utilisation [expr {100 * ($cell_area - $class_area(scan) + $macro_area) / $core_l_area}]
report utilisation [format "%.2f%% over the core L, %.2f%% without the scan surcharge, synthesized %.2f%%" \
  $utilisation $base_utilisation $synth_utilisation]
report cell_area [format "%.2f um2 standard cells and %.2f um2 macros over %.2f um2, %.2f um2 fill and decap left out" \
  $cell_area $macro_area $core_l_area $class_area(fill)]
report growth [format "%+.2f um2 over the synthesized %.2f um2, %+.2f points" \
  [expr {$cell_area - $synth_cell_area}] $synth_cell_area [expr {100 * ($cell_area - $synth_cell_area) / $core_l_area}]]

set class_title {
  scan    "scan surcharge"
  clock   "clock tree buffers"
  hold    "hold buffers"
  port    "port buffers"
  repair  "timing repair buffers"
  resized "resizing and removal"
  taps    "taps and endcaps"
}
foreach class $classes {
  puts [format "      %-22s %6d cells %+10.2f um2 %+7.2f points" [dict get $class_title $class] \
    $class_count($class) $class_area($class) [expr {100 * $class_area($class) / $core_l_area}]]
}

# ============================================================================
# Notch keep-outs
# ============================================================================

result [expr {[llength $in_notch] == 0}] notch_empty \
  "[llength $in_notch] instances in the notch or its margin [lrange $in_notch 0 4]"

set rows_in_notch 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x0 $notch_y0 $die_x1 $die_y1]} {
    incr rows_in_notch
  }
}
result [expr {$rows_in_notch == 0}] notch_rows "$rows_in_notch rows reach into the notch or its margin"

set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 &&
      [$box xMax] >= $die_x1 && [$box yMax] >= $die_y1} {
    set hard_blockage 1
  }
}
result $hard_blockage notch_blockage "hard placement blockage over the notch and its margin"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $die_notch_x0 && [$box yMin] <= $die_notch_y0 && [$box xMax] >= $die_x1 && [$box yMax] >= $die_y1} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked_layers} {
    lappend missing $layer
  }
}
result [expr {[llength $missing] == 0}] notch_obstructions "routing layers open over the notch: [expr {[llength $missing] ? $missing : {none}}]"

# Routed segments of a signal net that enter the die's notch. Each segment
# is widened by half its layer's width.
proc wire_shapes_in_notch {wire} {
  global die_notch_x0 die_notch_y0 die_x1 die_y1
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set found 0
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      set from [expr {$last eq "" ? $point : $last}]
      set half [expr {[[$decoder getLayer] getWidth] / 2}]
      lassign $from ax ay
      lassign $point bx by
      if {min($ax, $bx) - $half < $die_x1 && max($ax, $bx) + $half > $die_notch_x0 &&
          min($ay, $by) - $half < $die_y1 && max($ay, $by) + $half > $die_notch_y0} {
        incr found
      }
      set last $point
    }
  }
  $decoder -delete
  return $found
}

set special_in_notch 0
set signal_in_notch 0
set nets_in_notch {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlaps $sbox $die_notch_x0 $die_notch_y0 $die_x1 $die_y1]} {
        incr special_in_notch
        lappend nets_in_notch [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [wire_shapes_in_notch $wire]
    if {$shapes} {
      incr signal_in_notch $shapes
      lappend nets_in_notch [$net getName]
    }
  }
}
set nets_in_notch [lsort -unique $nets_in_notch]
result [expr {$special_in_notch == 0 && $signal_in_notch == 0}] notch_wires \
  "$special_in_notch special and $signal_in_notch signal wire shapes in the notch [lrange $nets_in_notch 0 4]"

set pins_in_notch {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $die_notch_x0 $die_notch_y0 $die_x1 $die_y1]} {
        lappend pins_in_notch [$bterm getName]
      }
    }
  }
}
result [expr {[llength $pins_in_notch] == 0}] notch_pins \
  "[llength $pins_in_notch] pins in the notch [lrange $pins_in_notch 0 4]"

# ============================================================================
# Pins
# ============================================================================

# Each interface has its edge and layer. Pins on vertical edges are on M4,
# on horizontal edges M5. The descriptor stands on the die's notch edges,
# where the parser meets it.
set sides {
  notch_lower {desc_src_addr*}
  notch_left  {desc_valid desc_ready desc_dst_addr* desc_src_port* desc_dst_port* desc_length*}
  bottom      {verdict_* core_clk core_rst_n}
  left        {apb_* irq test_mode scan_en scan_in* scan_out*}
}
set side_layer {notch_lower M5 notch_left M4 bottom M5 left M4}
set bottom_reach [expr {($core_x1 - $core_x0) / 10}]

proc pin_side {box} {
  global die_x0 die_y0 die_x1 die_y1 die_notch_x0 die_notch_y0 mid_x bottom_reach
  if {[$box yMax] == $die_notch_y0 && [$box xMin] >= $die_notch_x0 && [$box xMax] <= $die_x1} {
    return notch_lower
  }
  if {[$box xMax] == $die_notch_x0 && [$box yMin] >= $die_notch_y0 && [$box yMax] <= $die_y1} {
    return notch_left
  }
  if {[$box yMin] == $die_y0 && abs(([$box xMin] + [$box xMax]) / 2 - $mid_x) <= $bottom_reach} {
    return bottom
  }
  if {[$box xMin] == $die_x0} {
    return left
  }
  return elsewhere
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set side [pin_side $box]
      set layer [[$box getTechLayer] getName]
      if {$expected eq "" || $side ne $expected || $layer ne [dict get $side_layer $expected]} {
        lappend misplaced "$name ($side, $layer)"
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides \
  "$pin_count pins, [llength $misplaced] off their side [lrange $misplaced 0 5]"

# ============================================================================
# Output drivers
# ============================================================================

# The specification's reach, from the centre of the driver's output pin to
# the centre of the port pin along both axes. The drivers are placed by the
# tree step after placement, so only a final database is judged, and the
# stage is taken from the database's file name.
set reach_um 10.0
set stage [file rootname [file tail $::env(CHECK_ODB)]]

# Release 1.0 is the database whose drivers release 1.1 moved, and its
# sign-off passes CHECK_OUTPUT_REACH=0.
if {$stage ne "6_final"} {
  report output_reach "not judged on $stage, the drivers are placed after it"
} elseif {[info exists ::env(CHECK_OUTPUT_REACH)] && $::env(CHECK_OUTPUT_REACH) eq "0"} {
  report output_reach "not judged, CHECK_OUTPUT_REACH=0 (release 1.0, whose outputs release 1.1 drives)"
} else {
  set output_names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend output_names [$bterm getName]
    }
  }
  set far_outputs {}
  set output_lines {}
  foreach name [lsort -dictionary $output_names] {
    set bterm  [$block findBTerm $name]
    set net    [$bterm getNet]
    set driver NULL
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          break
        }
      }
    }
    set bpins [$bterm getBPins]
    if {$driver eq "NULL" || [llength $bpins] == 0} {
      set missing [expr {$driver eq "NULL" ? "no driver" : "no pin"}]
      lappend far_outputs "$name ($missing)"
      lappend output_lines [format "      %-22s %s" $name $missing]
      continue
    }
    set pin    [lindex [[lindex $bpins 0] getBoxes] 0]
    set output [$driver getBBox]
    set distance [expr {(abs(([$pin xMin] + [$pin xMax]) / 2 - ([$output xMin] + [$output xMax]) / 2) +
                         abs(([$pin yMin] + [$pin yMax]) / 2 - ([$output yMin] + [$output yMax]) / 2)) * $um}]
    set inst [$driver getInst]
    if {$distance > $reach_um} {
      lappend far_outputs [format "%s (%.1f um)" $name $distance]
    }
    lappend output_lines [format "      %-22s %-44s %-24s %6.1f um" $name [$inst getName] [[$inst getMaster] getName] $distance]
  }
  result [expr {[llength $far_outputs] == 0}] output_reach \
    [format "%d outputs, %d beyond %.1f um of their pin or without a driver %s" \
    [llength $output_names] [llength $far_outputs] $reach_um [lrange $far_outputs 0 4]]
  foreach line $output_lines {
    puts $line
  }
}

# ============================================================================
# Macros
# ============================================================================

set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![regexp {^u_lane(\d)/u_(count_mem_lo|count_mem_hi|state_mem)/} $name -> lane role]} {
    lappend macro_faults "$name belongs to no lane"
    continue
  }
  set macro($lane,$role) $inst
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend macro_faults "$name in $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend macro_faults "$name is not fixed"
  }
  if {(([$box xMin] - $core_x0) % 54) != 0 || (([$box yMin] - $core_y0) % 270) != 0} {
    lappend macro_faults "$name off the placement grid"
  }
  switch $lane {
    0 {
      set edge_ok [expr {$core_y1 - [$box yMax] <= round($flush_gap * $dbu) && [$box xMax] <= $notch_x0 && [$box yMin] >= $mid_y}]
    }
    1 {
      set edge_ok [expr {[$box yMin] - $core_y0 <= round($flush_gap * $dbu) && [$box xMax] <= $mid_x}]
    }
    2 {
      set edge_ok [expr {[$box yMin] - $core_y0 <= round($flush_gap * $dbu) && [$box xMin] >= $mid_x}]
    }
  }
  if {!$edge_ok} {
    lappend macro_faults "$name not flush with its lane's edge"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < round($macro_halo * $dbu)} {
    lappend macro_faults "$name has no halo of $macro_halo um"
  }
}

# The count macros of a lane face each other: the left one in MY has its pins
# on its right edge, the right one in R0 on its left edge
foreach lane {0 1 2} {
  if {![info exists macro($lane,count_mem_lo)] || ![info exists macro($lane,count_mem_hi)] || ![info exists macro($lane,state_mem)]} {
    lappend macro_faults "lane $lane lacks a macro"
    continue
  }
  set left  $macro($lane,count_mem_lo)
  set right $macro($lane,count_mem_hi)
  if {[[$left getBBox] xMin] > [[$right getBBox] xMin]} {
    lassign [list $right $left] left right
  }
  set gap [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) * $um}]
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0" || abs($gap - $channel_width) > $channel_slack} {
    lappend macro_faults [format "lane %d count macros do not face each other across %.1f um (%s, %s, %.2f um)" \
      $lane $channel_width [$left getOrient] [$right getOrient] $gap]
  }
}
result [expr {[llength $macro_faults] == 0}] macros \
  "[llength [array names macro]] macros, faults: [expr {[llength $macro_faults] ? [join $macro_faults {; }] : {none}}]"

# ============================================================================
# Scan chains
# ============================================================================

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net that feeds an output port, before its port and hold buffers
proc port_source_net {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[$iterm getInst] findITerm A]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net [$next getNet]
  }
  return $net
}

# The flop whose SI a net reaches, directly or through repair and hold
# buffers
proc next_scan_flop {net {depth 0}} {
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth < 16} {
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set found [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chains 0
set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in  [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL"} {
    lappend lengths missing
    continue
  }
  set net [$in getNet]
  set end [port_source_net $out]
  set length 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [next_scan_flop $net]
    if {$next eq ""} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length > 0 && $net eq $end} {
    incr chains
    incr chained $length
    lappend lengths $length
  } else {
    lappend lengths open
  }
}
result [expr {$chains == $chain_count && $chained == $scan_flops}] scan_chains \
  "$chains of $chain_count chains, $chained of $scan_flops scan flops, lengths $lengths"

# ============================================================================
# Supplies
# ============================================================================

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $unconnected] == 0}] supply_pins \
  "[llength $unconnected] supply pins without a net [lrange $unconnected 0 4]"

foreach net_name {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net_name} message] && $message == 1}]
  result $connected grid_$net_name [expr {$connected ? "every shape connected" : "check_power_grid: $message"}]
}

# ============================================================================
# Constraints
# ============================================================================

# The functional constraints on the placed netlist at the slow corner: every
# name they give must match, and every endpoint must be constrained.
set library_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach threshold {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach library [glob -nocomplain [file join $library_dir "asap7sc7p5t_${group}_${threshold}_SS_*.lib*"]] {
      read_liberty $library
    }
  }
}
foreach library [glob -nocomplain [file join $library_dir fakeregfile_*.lib]] {
  read_liberty $library
}

set sdc [setting $config NAROK_FUNC_SDC]
set sdc [string map [list {$(FLOW_DIR)} [file dirname $::env(CHECK_CONFIG)]] $sdc]

sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
set unmatched [regexp -all -line {not found|no valid objects} $sdc_log]
result [expr {!$read_failed && $unmatched == 0}] sdc_names \
  [expr {$read_failed ? "read_sdc: $message" : "$unmatched names that match nothing"}]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [sta::redirect_string_end]
set setup_lines [regexp -all -line -inline {^.*(unconstrained|no clock|not clocked|loop).*$} $setup_log]
result [expr {[llength $setup_lines] == 0}] constrained \
  "[expr {[llength $setup_lines] ? [lrange $setup_lines 0 3] : {check_setup clean}}]"

# ============================================================================
# Summary
# ============================================================================

if {$failures} {
  puts "check_floorplan: $failures checks FAILED"
  exit 1
}
puts "check_floorplan: PASSED"
exit 0
