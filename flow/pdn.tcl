# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M7 straps
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================

# The M7 straps carry the block's supply pins. The chip's M8 straps cross
# them, so nothing of the block is drawn on M8 or M9. Each M7 strap takes
# a feed wherever an M8 strap of its net crosses it, so the M7 pitch sets
# how many feeds the block has. With one strap of each net every 10.8 um
# (run S3) the drop reached 2.4% at the state macros.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 1.35

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via array between M6 and M7 puts its cuts 34 nm apart, against
# the 45 nm spacing rule of V6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# Register file grid
# ============================================================================

# The macros' supply bars run across them on M4, one of each net every
# 1.536 um. M5 straps cross every bar with vias and join the core grid's M6
# straps above. They are wider than the core's M5 straps because each macro
# draws its whole current through them. The straps keep clear of the pin
# edge.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE

add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 1.08

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
