# ----------------------------------------------------------------------------
# alarm_holdoff.tcl
# Alarm hold-off ECO on the release 1.2 database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_1_grt.sdc

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set library [ord::get_db]
set_propagated_clock [all_clocks]

# ============================================================================
# Start database
# ============================================================================

# Names of the database escape brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "No cell $name in the start database"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 931 "$name/$pin has no net"
  }
  return $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    incr x $px
    incr y $py
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A flop input net back through buffers and delay cells to its logic driver
proc logic_source {net} {
  for {set step 0} {$step < 8} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Core reset, from the second synchroniser stage through the test-mode
# bypass to the first net with more than one load
set reset_net [pin_net {u_core_reset_sync.second_stage$_DFF_P_} QN]
for {set step 0} {[llength [net_loads $reset_net]] == 1} {incr step} {
  if {$step > 3} {
    utl::error FLW 932 "No core reset net after the synchroniser"
  }
  set reset_net [[output_iterm [[lindex [net_loads $reset_net] 0] getInst]] getNet]
}
puts "Core reset net: [$reset_net getName], [llength [net_loads $reset_net]] loads"

# The incremental route starts ahead of the edits. No new guide may cross
# a macro, where only M5 and up are free: obstructions on M5 to M7 over each
# macro and its halo steer the guides, and go before the detailed route, as
# in release 1.1's ECO.
source $::env(FASTROUTE_TCL)
set halo [expr {round(2.0 * $dbu)}]
set steering {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach layer_name {M5 M6 M7} {
      lappend steering [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
}
global_route -start_incremental

# ============================================================================
# New registers
# ============================================================================

# Names are those of the patched RTL's synthesis. Every flop is a scan flop
# as in the rest of the block, with only QN. MIN_N's flops drive all three
# lanes, 8 to 11 pins across the die, which left 370 to 445 ps of slew
# behind an SDFHx1 in the first finish of E16, so they are SDFHx3. Their
# clock leaves the gate through a leaf buffer, as the block's other gated
# registers do. Driven by the gate alone, they saw 71 ps of slew at TT
# behind an ICGx2 and came 20 ps ahead of every other register behind an
# ICGx4 (81.0 ps of skew) in E17's first two sign-offs.
set flop_master  [$library findMaster SDFHx1_ASAP7_75t_R]
set min_n_master [$library findMaster SDFHx3_ASAP7_75t_R]
set gate_master  [$library findMaster ICGx4_ASAP7_75t_R]
set new_cells {}
set new_nets  {}
set targets   [dict create]

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 933 "Net $name exists already"
  }
  lappend ::new_nets $net
  return $net
}

proc new_cell {master name} {
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 934 "Cell $name exists already"
  }
  lappend ::new_cells $inst
  return $inst
}

# MIN_N and its clock gate, beside the register block's other gates
set gate [new_cell $gate_master u_core_regs/u_min_n_gate.u_cell]
set gated_clock [new_net u_core_regs/min_n_gated_clock]
[$gate findITerm GCLK] connect $gated_clock
set leaf [new_cell [$library findMaster BUFx4f_ASAP7_75t_L] u_core_regs/holdoff_min_n_leaf]
set min_n_clock [new_net u_core_regs/min_n_clock]
[$leaf findITerm A] connect $gated_clock
[$leaf findITerm Y] connect $min_n_clock

set min_n_qn {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [new_cell $min_n_master "u_core_regs/min_n\[$bit\]\$_SDFF_PN0_"]
  [$flop findITerm CLK] connect $min_n_clock
  set qn [new_net "u_core_regs/min_n_qn_$bit"]
  [$flop findITerm QN] connect $qn
  lappend min_n_qn $qn
  set held [find_inst "u_core_regs/held_data\[$bit\]\$_DFF_P_"]
  [$flop findITerm SE] connect [[$held findITerm SE] getNet]
  dict set targets [$flop getName] [centre $held]
}

# Hold-off pipeline of each lane, one flop for each stage from A to C1, on
# the stage's gated clock
set stage_registers {
  a  {count_a low_sum_a low_carry_a high_sum_a high_carry_a baseline_a band_a}
  m1 {low_m1 high_m1 offset_sum_m1 offset_carry_m1 band_sum_m1 band_carry_m1}
  m2 {entropy_m2 offset_m2 band_m2}
  c1 {deviation_c1 band_c1}
}

set check_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_lane?/u_entropy_check/*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend check_flops $inst
  }
}

proc stage_flops {lane stage} {
  set found {}
  foreach register [dict get $::stage_registers $stage] {
    set prefix [db_name "u_lane$lane/u_entropy_check/$register\["]
    foreach inst $::check_flops {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend found $inst
      }
    }
  }
  return $found
}

set admit_qn [dict create]
for {set lane 0} {$lane < 3} {incr lane} {
  set scope u_lane$lane/u_entropy_check
  set alarm [find_inst "$scope/alarm\$_DFF_P_"]
  set count_flops [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {find_inst "$scope/count_a\[$bit\]\$_DFF_P_"}]
  set start [mean_point [lmap inst $count_flops {centre $inst}]]
  set end   [centre $alarm]
  set step  0
  foreach stage {a m1 m2 c1} {
    set flops [stage_flops $lane $stage]
    if {![llength $flops]} {
      utl::error FLW 935 "No stage $stage registers in lane $lane"
    }

    # From N's registers towards the alarm register, each on the clock net
    # of the nearest register of its stage
    lassign $start sx sy
    lassign $end ex ey
    set point [list [expr {$sx + ($ex - $sx) * $step / 3}] [expr {$sy + ($ey - $sy) * $step / 3}]]
    set nearest [lindex [lsort -real -index 0 [lmap inst $flops {list [distance [centre $inst] $point] $inst}]] 0 1]

    set flop [new_cell $flop_master "$scope/admit_$stage\$_DFF_P_"]
    [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    set qn [new_net "$scope/admit_${stage}_qn"]
    [$flop findITerm QN] connect $qn
    dict set admit_qn $lane $stage $qn
    dict set targets [$flop getName] $point
    incr step
  }
}

# ============================================================================
# Added logic
# ============================================================================

# The logic between the registers is eco/alarm_holdoff_delta.v, mapped by
# Yosys and ABC. Each port bit of a delta module is bound to a net of the
# database, and each internal net becomes a new one.
proc read_patch {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set cells {}
  foreach {all master name body} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(\s*(\.[^;]*)\);} $text] {
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      lappend pins $pin [string trim $net]
    }
    lappend cells [list $master $name $pins]
  }
  set aliases {}
  foreach {all left right} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
    lappend aliases $left $right
  }
  if {![llength $cells]} {
    utl::error FLW 936 "No cell in $path"
  }
  return [list $cells $aliases]
}

# Port bits bound to nets, internal nets created under prefix
proc place_patch {path binding prefix} {
  lassign [read_patch $path] cells aliases
  foreach {left right} $aliases {
    if {![dict exists $binding $right]} {
      utl::error FLW 937 "$path: assign of $left from $right, which is no bound port"
    }
    dict set binding $left [dict get $binding $right]
  }
  set internal [dict create]
  foreach cell $cells {
    lassign $cell master_name name pins
    set master [$::library findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 938 "$path: no master $master_name"
    }
    set inst [new_cell $master "${prefix}_[string trim $name _\\]"]
    foreach {pin net_name} $pins {
      if {[regexp {^\d+'} $net_name]} {
        utl::error FLW 939 "$path: constant $net_name on $name/$pin"
      }
      if {[dict exists $binding $net_name]} {
        set net [dict get $binding $net_name]
      } elseif {[dict exists $internal $net_name]} {
        set net [dict get $internal $net_name]
      } else {
        set net [new_net "${prefix}_net[string trim $net_name _\\]"]
        dict set internal $net_name $net
      }
      [$inst findITerm $pin] connect $net
    }
  }
  return $binding
}

# ABC maps for delay alone, and gave x1 cells for nets of 16 and 17 pins.
# Each added cell that drives eight pins or more takes the next larger
# size of its kind, up to x4 from 14 pins on.
proc size_by_fanout {} {
  set resized 0
  foreach inst $::new_cells {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] || [string match ICG* $master_name]
        || ![regexp {^(.*)x(\d+)_ASAP7_75t_(\w+)$} $master_name -> stem size flavour]} {
      continue
    }
    set pins [llength [[[output_iterm $inst] getNet] getITerms]]
    set sizes [expr {$pins > 14 ? {4 3 2} : ($pins > 8 ? {3 2} : {})}]
    foreach larger $sizes {
      set master [$::library findMaster "${stem}x${larger}_ASAP7_75t_$flavour"]
      if {$larger > $size && $master ne "NULL"} {
        $inst swapMaster $master
        incr resized
        break
      }
    }
  }
  return $resized
}

# The register block's decode reads the request registers through a
# buffer of its own next to each register, so that their nets, which feed
# the read path, gain one small load. Loading held_address[3]'s net
# directly took it to 328 ps of slew in the first finish of E16, and
# loading its buffered copies instead slowed the read path to -83.5 ps in
# the first routed edit of E17.
set tap_master [$library findMaster BUFx2_ASAP7_75t_R]
proc tap_buffer {net name} {
  set buffer [new_cell $::tap_master $name]
  set tapped [new_net "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tapped
  dict set ::targets [$buffer getName] [centre [[net_driver $net] getInst]]
  return $tapped
}

# An output bit drives the given pin in place of the pin's old net
proc rebind {binding bit inst pin} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [dict get $binding $bit]
}

set patch_dir $::env(HOLDOFF_DELTA_DIR)

# Register block
set binding [dict create]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set binding "held_address_n\[$bit\]" \
    [tap_buffer [pin_net "u_core_regs/held_address\[$bit\]\$_DFF_P_" QN] u_core_regs/holdoff_tap_address_$bit]
}
dict set binding held_write_n [tap_buffer [pin_net {u_core_regs/held_write$_DFF_P_} QN] u_core_regs/holdoff_tap_write]
dict set binding execute_n    [tap_buffer [pin_net {u_core_regs/state[2]$_DFF_P_} QN] u_core_regs/holdoff_tap_execute]
dict set binding rst_n        $reset_net
set error_flop [find_inst {u_core_regs/response_error$_DFFE_PP_}]
dict set binding error_next [[$error_flop findITerm D] getNet]
dict set binding error_next_new [new_net u_core_regs/holdoff_error_next]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set binding "held_data_n\[$bit\]" [pin_net "u_core_regs/held_data\[$bit\]\$_DFF_P_" QN]
  dict set binding "min_n_n\[$bit\]" [lindex $min_n_qn $bit]
  set read_flop [find_inst "u_core_regs/response_read_data\[$bit\]\$_SDFFCE_PP0P_"]
  dict set binding "read_next\[$bit\]" [[$read_flop findITerm D] getNet]
  dict set binding "read_next_new\[$bit\]" [new_net "u_core_regs/holdoff_read_next_$bit"]
  dict set binding "min_n_next\[$bit\]" [new_net "u_core_regs/min_n_next_$bit"]
}
dict set binding min_n_enable [new_net u_core_regs/u_min_n_gate.enable]
set binding [place_patch $patch_dir/holdoff_regs_delta.v $binding u_core_regs/holdoff]

rebind $binding error_next_new $error_flop D
for {set bit 0} {$bit < 16} {incr bit} {
  rebind $binding "read_next_new\[$bit\]" [find_inst "u_core_regs/response_read_data\[$bit\]\$_SDFFCE_PP0P_"] D
  [[find_inst "u_core_regs/min_n\[$bit\]\$_SDFF_PN0_"] findITerm D] connect [dict get $binding "min_n_next\[$bit\]"]
}
[$gate findITerm ENA] connect [dict get $binding min_n_enable]

# The gate takes the clock and scan enable of the nearest gate of the block
set gate_point [mean_point [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {dict get $targets [db_name "u_core_regs/min_n\[$bit\]\$_SDFF_PN0_"]}]]
set neighbours {}
foreach inst [$block getInsts] {
  if {[string match {u_core_regs/u_*_gate.u_cell} [$inst getName]] && $inst ne $gate} {
    lappend neighbours [list [distance [centre $inst] $gate_point] $inst]
  }
}
set neighbour [lindex [lsort -real -index 0 $neighbours] 0 1]
[$gate findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
[$gate findITerm SE] connect [[$neighbour findITerm SE] getNet]
dict set targets [$gate getName] $gate_point
dict set targets [$leaf getName] $gate_point
puts "MIN_N gate clocked beside [$neighbour getName]"

# Lanes. N is taken where it leaves its logic, ahead of any hold cell on
# the way to the count_a registers.
for {set lane 0} {$lane < 3} {incr lane} {
  set scope u_lane$lane/u_entropy_check
  set binding [dict create]
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set binding "count\[$bit\]" [logic_source [pin_net "$scope/count_a\[$bit\]\$_DFF_P_" D]]
    dict set binding "min_n_n\[$bit\]" [lindex $min_n_qn $bit]
  }
  foreach stage {a m1 m2 c1} {
    dict set binding "admit_${stage}_n" [dict get $admit_qn $lane $stage]
    dict set binding "admit_${stage}_next" [new_net "$scope/admit_${stage}_next"]
  }
  set alarm [find_inst "$scope/alarm\$_DFF_P_"]
  dict set binding alarm_next [[$alarm findITerm D] getNet]
  dict set binding alarm_next_new [new_net "$scope/holdoff_alarm_next"]
  set binding [place_patch $patch_dir/holdoff_lane_delta.v $binding u_lane$lane/holdoff]

  rebind $binding alarm_next_new $alarm D
  foreach stage {a m1 m2 c1} {
    [[find_inst "$scope/admit_$stage\$_DFF_P_"] findITerm D] connect [dict get $binding "admit_${stage}_next"]
  }
}

puts "Added cells sized up for their fanout: [size_by_fanout]"

# Every new net has one driver and at least one load
foreach net $new_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  if {$drivers != 1 || [llength [$net getITerms]] < 2} {
    utl::error FLW 946 "Net [$net getName] has $drivers drivers and [llength [$net getITerms]] pins"
  }
}

# ============================================================================
# Scan
# ============================================================================

# Each new flop enters the core_clk chain of its nearest scan flop, just
# ahead of it. The chains invert at every flop, which the shift
# simulation traces.
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_cells $inst] < 0
      && ![string match u_apb_slave/* [$inst getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    lappend chain_flops $inst
  }
}
set stitched 0
foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set point [dict get $targets [$inst getName]]
  set nearest [lindex [lsort -real -index 0 [lmap flop $chain_flops {list [distance [centre $flop] $point] $flop}]] 0 1]
  set scan_in [[$nearest findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_in
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
  incr stitched
}
puts "New scan flops stitched: $stitched"

# ============================================================================
# Macro clock lead
# ============================================================================

# u_lane0/u_state_mem's write clock led its registers by 17.7 ps in
# release 1.2, below 20. Moved to the input net of its feed buffer, the
# earliest tap after the macro pads, it trailed them by 15.6 ps in E17's
# first sign-off, since the pad's BUFx2 then drove the long wire to the
# macro. The pin keeps its feed, and the feed buffer and the pad ahead of
# it take their SLVT twins, which keep footprint, place and wires.
set macro [find_inst u_lane0/u_state_mem/u_macro]
set feed_net [[$macro findITerm wclk] getNet]
set feed [[net_driver $feed_net] getInst]
set pad  [[net_driver [[$feed findITerm A] getNet]] getInst]
set lead_nets {}
foreach inst [list $feed $pad] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)R$} $master_name -> stem]} {
    utl::error FLW 940 "Macro feed [$inst getName] is $master_name, not RVT"
  }
  $inst swapMaster [$library findMaster ${stem}SL]
  puts "u_lane0/u_state_mem wclk feed [$inst getName] swapped from $master_name to ${stem}SL"
}

# ============================================================================
# Placement
# ============================================================================

# Fillers go, and come back after the route. Each added cell starts at
# the mean of the cells that it connects to, then every start cell is
# locked and only the added ones are legalised, a site apart.
remove_fillers
set new_set [dict create]
foreach inst $new_cells {
  dict set new_set [$inst getName] 1
}
set fixed [dict keys $targets]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {[$inst getName] in $fixed} {
      continue
    }
    # Wide nets (scan enable, reset, MIN_N to the lanes) count only when
    # nothing else places the cell
    set points {}
    foreach fanout_limit {8 64} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $fanout_limit} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          if {[dict exists $new_set [$peer getName]]} {
            if {[dict exists $targets [$peer getName]]} {
              lappend points [dict get $targets [$peer getName]]
            }
          } else {
            lappend points [centre $peer]
          }
        }
      }
      if {[llength $points]} {
        break
      }
    }
    if {[llength $points]} {
      dict set targets [$inst getName] [mean_point $points]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $targets [$inst getName]]} {
    utl::error FLW 941 "No place for [$inst getName]"
  }
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach cell [get_cells -hierarchical *] {
  set timing_cell([[sta::sta_to_db_inst $cell] getName]) $cell
}
set padded [lmap inst $new_cells {set timing_cell([$inst getName])}]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $new_cells {
  incr moved [expr {[distance [centre $inst] [dict get $targets [$inst getName]]] > 10 * $dbu}]
}
puts "Cells added: [llength $new_cells], of which $moved stand more than 10 um from their start point"

# ============================================================================
# Route
# ============================================================================

# Every net with a new or rewired pin loses its wires and is routed again,
# the rest keep theirs. As in the release's own ECO, the tree's
# non-default rule is taken off so that every wire is judged at the
# technology's spacing.
set rerouted [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net $lead_nets {
  dict set rerouted [$net getName] $net
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets routed again: [dict size $rerouted]"

global_route -end_incremental
foreach obstruction $steering {
  odb::dbObstruction_destroy $obstruction
}

set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Nets taken off the non-default rule: $ndr_nets"

# The router can stop on a pin without an access point (DRT-1231) or leave
# markers. The nets of that pin's cell, or those that the markers name,
# then lose their wires and the route runs again.
set drc_report $::env(REPORTS_DIR)/5_2_route_drc.rpt
set attempts 3
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  file delete -force $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0 || $attempt == $attempts} {
      utl::error FLW 942 "ECO route stopped: $message"
    }
    set nets {}
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 943 "ECO route: no cell for pin $pin"
      }
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
    }
  } else {
    set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
    if {[llength $counts] == 0} {
      utl::error FLW 944 "ECO route: no violation count in the router's output"
    }
    set markers [lindex $counts end]
    set names {}
    if {[file exists $drc_report]} {
      set handle [open $drc_report]
      set report [read $handle]
      close $handle
      set markers [expr {max($markers, [regexp -all {violation type:} $report])}]
      set names [lsort -unique [regexp -all -inline {net:\S+} $report]]
    }
    puts "ECO route markers: $markers"
    if {$markers == 0} {
      break
    }
    if {$attempt == $attempts || [llength $names] == 0} {
      utl::error FLW 945 "ECO route left $markers markers, see $drc_report"
    }
    set nets [lmap name $names {$block findNet [string range $name 4 end]}]
  }
  set cleared 0
  foreach net $nets {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set rerouted [$net getName] $net
      incr cleared
    }
  }
  puts "ECO route attempt $attempt ended ([expr {$failed ? $message : "markers"}]), $cleared nets routed again"
}
global_connect
puts "ECO nets routed again in all: [dict size $rerouted]"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
