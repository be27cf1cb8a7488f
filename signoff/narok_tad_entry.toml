# ----------------------------------------------------------------------------
# narok_tad_entry.toml
# Sign-off configuration of release 1.4, the reset entry ECO
# ----------------------------------------------------------------------------

include = ["signoff/narok_tad.limits.toml", "signoff/narok_tad.sources.toml", "signoff/narok_tad.common.toml"]
name     = "narok_tad-entry"
design   = "build/entry/source/design_copy.json"
patience = 3

# The patched copy's synthesis is the netlist that the ECO is proved against
[files]
synth = "build/narok_tad/results/asap7/narok_tad/entry/1_2_yosys.v"
odb   = "build/narok_tad/results/asap7/narok_tad/entry/6_final.odb"
gds   = "build/narok_tad/results/asap7/narok_tad/entry/6_final.gds"

# The top has placed and balanced release 1.3's layout, which the ECO keeps
[frozen]
start  = "build/narok_tad/results/asap7/narok_tad/holdoff/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on release 1.3's final database, which chip integration has placed"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The register files' setup and hold checks take the derate of their
# typical-only view in both modes
[[mode]]
name = "func"
sdc  = ["flow/narok_tad.sdc", "flow/macro_checks.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/narok_tad_shift.sdc", "flow/macro_checks.sdc"]

# ----------------------------------------------------------------------------
# Targets of release 1.4
# ----------------------------------------------------------------------------

# Twice the ECO's own estimate of 50 cells (specification section 20.3):
# 35 AND gates, three reset taps and up to 12 repair cells
[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# Setup at SS, of which 4 ps covers the gap of record S4 between the flow's
# timing and sign-off's
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0

# Release 1.2's power goals at the bench's workload
[[goal]]
figure = "clock_power_mw"
max    = 7.0

[[goal]]
figure = "power_outside_macros_mw"
value  = "power_mw - macro_power_mw"
max    = 20.5

[[goal]]
figure = "power_mw"
max    = 100.0

# Clock slew at TT, as for release 1.2
[[goal]]
figure = "clock_slew_ps"
max    = 60.0
