# ----------------------------------------------------------------------------
# cts_prepare.tcl
# Macro clock pins and clock wires before the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder puts macros on a tree of their own, which it balances
# against the register tree only by delay buffers at the root. The clock pins
# are taken off core_clk here and joined to the built register tree in
# cts.tcl.
set macro_clock_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr macro_clock_pins
    }
  }
}
puts "Macro clock pins taken off the clock net: $macro_clock_pins"

# ============================================================================
# Clock wires
# ============================================================================

# The platform's clock wire is 51 mohm/um, against 19 on M5, where the tree
# is routed. Buffer spacing and balance follow this estimate.
set_wire_rc -clock -layer M5
