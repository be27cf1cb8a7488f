# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Sixteen scan chains stitched by clock net and location
# ----------------------------------------------------------------------------

# Chains 0 to 14 take the scan flops of core_clk and chain 15 those of
# apb_clk, so no chain changes clock and none needs a lockup latch. Within a
# domain the flops are ordered by clock net, so that neighbours in a chain
# share a clock gate or the free clock. A shift path between two gated
# branches needs hold buffers for their skew, and one between neighbours on
# one net does not.

set block [ord::get_db_block]

set core_chains 15
set apb_chain   15

# ============================================================================
# Clock domain of each scan flop
# ============================================================================

# Follows a clock net back through clock gates and buffers to its port
proc clock_port {net} {
  if {[info exists ::scan_clock_port($net)]} {
    return $::scan_clock_port($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set inputs [list [$inst findITerm CLK]]
      }
      if {[llength $inputs] == 1} {
        set port [clock_port [[lindex $inputs 0] getNet]]
      }
    }
  }
  set ::scan_clock_port($net) $port
  return $port
}

set flops(core_clk) {}
set flops(apb_clk)  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($port)]} {
    utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  set clock_net [[$inst findITerm CLK] getNet]
  lappend flops($port) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$clock_net getName] [expr {$clock_net eq [[$block findBTerm $port] getNet]}]]
}

# ============================================================================
# Chain order
# ============================================================================

# Runs the flops of one clock net along horizontal stripes of about 40 flops,
# left to right and back
proc serpentine {flops} {
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set stripes [expr {max(1, ($total + 39) / 40)}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $total / $stripes}]
    set last  [expr {($stripe + 1) * $total / $stripes - 1}]
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [lrange $flops $first $last]]
  }
  return $order
}

# Gated nets come first, ordered around the L by their centre (lower half
# left to right, then upper half right to left), and the free clock net
# last. Every change of net inside a chain then either joins two gated
# branches or passes from a gated branch to the earlier free clock.
proc domain_order {flops} {
  set core [[ord::get_db_block] getCoreArea]
  set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set free {}
  foreach flop $flops {
    lassign $flop inst x y net is_free
    if {$is_free} {
      lappend free $flop
    } else {
      lappend members($net) $flop
    }
  }
  set gated {}
  foreach net [array names members] {
    set count [llength $members($net)]
    set sum_x 0
    set sum_y 0
    foreach flop $members($net) {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    if {$centre_y < $core_y} {
      set key $centre_x
    } else {
      set key [expr {2000000000 - $centre_x}]
    }
    lappend gated [list $net $key]
  }
  set order {}
  foreach entry [lsort -integer -index 1 $gated] {
    lappend order {*}[serpentine $members([lindex $entry 0])]
  }
  lappend order {*}[serpentine $free]
  return $order
}

# Cuts one domain's order into chains of equal length
proc cut_chains {order count} {
  set total [llength $order]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lmap flop [lrange $order $first $last] {lindex $flop 0}]
  }
  return $chains
}

set chains [concat \
  [cut_chains [domain_order $flops(core_clk)] $core_chains] \
  [cut_chains [domain_order $flops(apb_clk)] 1]]

# Changes of clock net along the chains
set net_changes 0
foreach members $chains {
  set previous ""
  foreach inst $members {
    set net [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $net ne $previous} {
      incr net_changes
    }
    set previous $net
  }
}
puts "Scan chains change clock net $net_changes times"

# ============================================================================
# Stitching
# ============================================================================

# Input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net behind a scan_in port, past any port buffer
proc port_input_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# The net that feeds a scan_out port, and the pin it feeds, before any port
# buffer
proc port_output_pin {bterm} {
  set pin $bterm
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list $pin $net $driver]
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
}

# Each SI takes the previous flop's QN net, so the chain inverts at every
# flop. The scan_out ports are tied low in the RTL: the last QN takes the
# tie's place and the tie is removed.
set chain 0
foreach members $chains {
  set previous [port_input_net [$block findBTerm "scan_in\[$chain\]"]]
  set index 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      $output connect $previous
    }
    incr index
  }

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  lassign [port_output_pin $bterm] pin tie_net tie
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
    utl::error FLW 931 "scan_out\[$chain\] is not tied low"
  }
  $pin disconnect
  $pin connect $previous
  if {[llength [net_loads $tie_net]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  incr chain
}

# ============================================================================
# Chain check
# ============================================================================

# Walks every chain from scan_in through SI and QN to its own scan_out
set lengths {}
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
  set net [port_input_net [$block findBTerm "scan_in\[$chain\]"]]
  set end [lindex [port_output_pin [$block findBTerm "scan_out\[$chain\]"]] 1]
  set port [expr {$chain == $apb_chain ? "apb_clk" : "core_clk"}]
  set length 0
  while {1} {
    set next ""
    foreach iterm [net_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    if {[clock_port [[$next findITerm CLK] getNet]] ne $port} {
      utl::error FLW 933 "Chain $chain leaves $port at [$next getName]"
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$net ne $end || $length == 0} {
    utl::error FLW 934 "Chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
puts "Scan chains: [llength $lengths], lengths $lengths"
