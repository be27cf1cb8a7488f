# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed layout and flow settings against the floorplan targets
# ----------------------------------------------------------------------------

# Run by make check-floorplan. Any failed check or unreadable input ends with
# a non-zero exit.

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

foreach name {CHECK_ODB CHECK_CONFIG CHECK_OUTLINE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

# ============================================================================
# Targets
# ============================================================================

# The specification's figures. Utilisation is standard-cell and macro area
# over the L's core area. The outline was sized to 52% from the first
# synthesis. Scan flops replace plain ones after that, so their extra area is
# taken out before the comparison. What remains may move by 3 points (about
# 8% of the standard-cell area, which fills 36 of the 52 points) through port
# buffers, timing-driven sizing and later changes to the RTL. Beyond that the
# outline no longer holds the design at the specified figure and must be
# derived again.
set target_utilisation 52.0
set utilisation_band   3.0
set box_aspect         1.5
set notch_width_share  0.4
set notch_height_share 0.5
set chain_count        16
set top_routing_layer  M7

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

set width        [setting $outline NAROK_CORE_WIDTH]
set height       [setting $outline NAROK_CORE_HEIGHT]
set notch_width  [setting $outline NAROK_NOTCH_WIDTH]
set notch_height [setting $outline NAROK_NOTCH_HEIGHT]
result [expr {abs($width / $height - $box_aspect) < 0.01}] box_aspect \
  [format "%.3f x %.3f um, ratio %.3f" $width $height [expr {$width / $height}]]
result [expr {abs($notch_width / $width - $notch_width_share) < 0.01 && abs($notch_height / $height - $notch_height_share) < 0.01}] \
  notch_size [format "%.3f x %.3f um, %.1f%% x %.1f%% of the box" $notch_width $notch_height \
  [expr {100 * $notch_width / $width}] [expr {100 * $notch_height / $height}]]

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

set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set notch_x0 [expr {$core_x1 - round($notch_width * $dbu)}]
set notch_y0 [expr {$core_y1 - round($notch_height * $dbu)}]
set mid_x    [expr {($core_x0 + $core_x1) / 2}]
set mid_y    [expr {($core_y0 + $core_y1) / 2}]

result [expr {abs(($core_x1 - $core_x0) * $um - $width) < 0.001 && abs(($core_y1 - $core_y0) * $um - $height) < 0.001}] \
  core_size [format "%.3f x %.3f um" [expr {($core_x1 - $core_x0) * $um}] [expr {($core_y1 - $core_y0) * $um}]]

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

set cell_area   0.0
set macro_area  0.0
set scan_extra  0.0
set unplaced    0
set in_notch    {}
set physical    {TAPCELL* FILLER* DECAP*}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[overlaps [$inst getBBox] $notch_x0 $notch_y0 [$die xMax] [$die yMax]]} {
    lappend in_notch [$inst getName]
  }
  set area [expr {[$master getWidth] * $um * [$master getHeight] * $um}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set skip 0
  foreach pattern $physical {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} $name -> size threshold]} {
    set plain [[ord::get_db] findMaster "DFFHQNx${size}_ASAP7_75t_$threshold"]
    set scan_extra [expr {$scan_extra + $area - [$plain getWidth] * $um * [$plain getHeight] * $um}]
  }
}

result [expr {$unplaced == 0}] placed "$unplaced instances without a place"
set placement_errors [catch {check_placement} message]
result [expr {!$placement_errors}] legal_placement [expr {$placement_errors ? $message : "check_placement clean"}]

set l_area [expr {$width * $height - $notch_width * $notch_height}]
set utilisation [expr {100 * ($cell_area + $macro_area) / $l_area}]
set base_utilisation [expr {100 * ($cell_area - $scan_extra + $macro_area) / $l_area}]
result [expr {abs($base_utilisation - $target_utilisation) <= $utilisation_band}] utilisation \
  [format "%.2f%% over the L without the scan surcharge of %.0f um2 (%.2f%% with it), target %.1f +/- %.1f" \
    $base_utilisation $scan_extra $utilisation $target_utilisation $utilisation_band]

# ============================================================================
# Notch keep-outs
# ============================================================================

result [expr {[llength $in_notch] == 0}] notch_empty \
  "[llength $in_notch] instances in the notch [lrange $in_notch 0 4]"

set rows_in_notch 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x0 $notch_y0 [$core xMax] [$core yMax]]} {
    incr rows_in_notch
  }
}
result [expr {$rows_in_notch == 0}] notch_rows "$rows_in_notch rows reach into the notch"

set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 &&
      [$box xMax] >= $core_x1 && [$box yMax] >= $core_y1} {
    set hard_blockage 1
  }
}
result $hard_blockage notch_blockage "hard placement blockage over the notch"

# M1 and M2 may leave half a row open for the rail at the notch's lower edge
set rail_clearance 135
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 + $rail_clearance && [$box xMax] >= $core_x1 && [$box yMax] >= $core_y1} {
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

# ============================================================================
# Pins
# ============================================================================

# Each interface has its edge and layer. Pins on vertical edges are on M4,
# on horizontal edges M5.
set sides {
  notch_lower {desc_src_addr*}
  notch_left  {desc_valid desc_ready desc_dst_addr* desc_src_port* desc_dst_port* desc_length*}
  bottom      {verdict_* core_clk core_rst_n}
  left        {apb_* irq test_mode scan_en scan_in* scan_out*}
}
set side_layer {notch_lower M5 notch_left M4 bottom M5 left M4}
set bottom_reach [expr {($core_x1 - $core_x0) / 10}]

proc pin_side {box} {
  global die notch_x0 notch_y0 core_x1 core_y1 mid_x bottom_reach
  if {[$box yMax] == $notch_y0 && [$box xMin] >= $notch_x0 && [$box xMax] <= $core_x1} {
    return notch_lower
  }
  if {[$box xMax] == $notch_x0 && [$box yMin] >= $notch_y0 && [$box yMax] <= $core_y1} {
    return notch_left
  }
  if {[$box yMin] == [$die yMin] && abs(([$box xMin] + [$box xMax]) / 2 - $mid_x) <= $bottom_reach} {
    return bottom
  }
  if {[$box xMin] == [$die xMin]} {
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
      if {$side ne $expected || $layer ne [dict get $side_layer $expected]} {
        lappend misplaced "$name ($side, $layer)"
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides \
  "$pin_count pins, [llength $misplaced] off their side [lrange $misplaced 0 5]"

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
