# ----------------------------------------------------------------------------
# floorplan.tcl
# L outline, notch keep-outs and pins by interface
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# L outline
# ============================================================================

# The die and the core are both the L. The notch is found from the die box
# and the outline's notch size, and the core's notch is the die's grown by
# the margin.
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set die_notch_x0 [expr {$die_x1 - round($::env(NAROK_NOTCH_WIDTH) * $dbu)}]
set die_notch_y0 [expr {$die_y1 - round($::env(NAROK_NOTCH_HEIGHT) * $dbu)}]

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set margin [expr {round($::env(NAROK_MARGIN) * $dbu)}]
set notch_x0 [expr {$die_notch_x0 - $margin}]
set notch_y0 [expr {$die_notch_y0 - $margin}]

puts "L outline: die [expr {$die_x1 / double($dbu)}] x [expr {$die_y1 / double($dbu)}] um,\
  die notch from ([expr {$die_notch_x0 / double($dbu)}], [expr {$die_notch_y0 / double($dbu)}]) um,\
  core notch from ([expr {$notch_x0 / double($dbu)}], [expr {$notch_y0 / double($dbu)}]) um"

# ============================================================================
# Rows
# ============================================================================

# Rows that reach into the notch are shortened to end at its left edge.
# So is the top row under the notch: its upper rail lies on the notch's
# lower edge, where the M5 straps end at the keep-out, so that rail gets no
# vias right of the notch's left edge. Fed only from there, it dropped
# 114 mV at its far end.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_y0} {
    continue
  }
  set site      [$row getSite]
  set spacing   [$row getSpacing]
  set name      [$row getName]
  set orient    [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {($notch_x0 - $origin_x) / $spacing}]

  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
}

# ============================================================================
# Notch keep-outs
# ============================================================================

# The parser's flow-hash block stands in the notch, outside the die. Every
# layer up to M7 is blocked there so that no strap or wire of this block
# enters it. Placement is also blocked over the margin along the notch.
odb::dbBlockage_create $block $notch_x0 $notch_y0 $die_x1 $die_y1

foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $die_notch_x0 $die_notch_y0 $die_x1 $die_y1
}

# ============================================================================
# Pins
# ============================================================================

# Places the ports in order at even steps along one edge segment, on the
# layer's tracks. Side is the direction in which the pin points out of the L.
proc place_pin_row {ports layer side from to fixed} {
  set track_offset 0.012
  set track_pitch  0.048
  set pin_width    0.024
  set pin_length   0.084
  set count [llength $ports]
  set step  [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $side {
      left   { set location [list [expr {$fixed + $pin_length / 2}] $along]; set size [list $pin_length $pin_width] }
      right  { set location [list [expr {$fixed - $pin_length / 2}] $along]; set size [list $pin_length $pin_width] }
      bottom { set location [list $along [expr {$fixed + $pin_length / 2}]]; set size [list $pin_width $pin_length] }
      top    { set location [list $along [expr {$fixed - $pin_length / 2}]]; set size [list $pin_width $pin_length] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Port names of a bus in bit order
proc bus {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

set um [expr {1.0 / $dbu}]
set corner_gap 1.0

# Notch, lower edge of the die: the source address, on M5, pointing up into
# the notch
set notch_bottom_pins [bus desc_src_addr*]
place_pin_row $notch_bottom_pins M5 top \
  [expr {$die_notch_x0 * $um + $corner_gap}] [expr {$core_x1 * $um}] [expr {$die_notch_y0 * $um}]

# Notch, left edge of the die: the rest of the descriptor and its ready, on M4, pointing
# right into the notch. Valid and ready stand next to the inside corner.
set notch_left_pins [concat \
  desc_valid desc_ready \
  [bus desc_dst_addr*] [bus desc_dst_port*] [bus desc_src_port*] [bus desc_length*]]
place_pin_row $notch_left_pins M4 right \
  [expr {$die_notch_y0 * $um + $corner_gap}] [expr {$core_y1 * $um}] [expr {$die_notch_x0 * $um}]

# Bottom edge, centre: the verdict around the core clock and reset, on M5
set bottom_pins [concat \
  [bus verdict_group*] verdict_valid core_clk core_rst_n [bus verdict_alarm*]]
set bottom_pitch 1.08
set bottom_centre [expr {($core_x0 + $core_x1) / 2.0 * $um}]
set bottom_half [expr {[llength $bottom_pins] * $bottom_pitch / 2}]
place_pin_row $bottom_pins M5 bottom \
  [expr {$bottom_centre - $bottom_half}] [expr {$bottom_centre + $bottom_half}] 0.0

# Left edge: scan ports by chain from bottom to top, with the APB, interrupt,
# APB clock and reset and the test controls in the middle beside the register
# block. Chain 15 shifts on apb_clk and stands with them.
set left_pins {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend left_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend left_pins test_mode scan_en {scan_in[15]} {scan_out[15]} \
  apb_clk apb_rst_n apb_psel apb_penable apb_pwrite
set left_pins [concat $left_pins \
  [bus apb_paddr*] [bus apb_pwdata*] [bus apb_prdata*] apb_pready apb_pslverr irq]
for {set chain 8} {$chain < 15} {incr chain} {
  lappend left_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $left_pins M4 left \
  [expr {$core_y0 * $um}] [expr {$core_y1 * $um}] 0.0

# Every port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
      lappend unplaced [$bterm getName]
    }
  }
}
if {[llength $unplaced]} {
  utl::error FLW 900 "Ports without a place: $unplaced"
}

# ============================================================================
# Scan flops
# ============================================================================

source [file join [file dirname [info script]] scan_replace.tcl]
