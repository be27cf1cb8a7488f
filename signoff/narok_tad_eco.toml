# ----------------------------------------------------------------------------
# narok_tad_eco.toml
# Sign-off configuration of the output driver ECO
# ----------------------------------------------------------------------------

include = ["signoff/narok_tad.limits.toml", "signoff/narok_tad.sources.toml", "signoff/narok_tad.common.toml",
           "signoff/narok_tad.modes.toml"]
name     = "narok_tad-eco"
design   = "design.json"
patience = 3

[files]
synth = "build/narok_tad/results/asap7/narok_tad/base/1_2_yosys.v"
odb   = "build/narok_tad/results/asap7/narok_tad/output_drivers/6_final.odb"
gds   = "build/narok_tad/results/asap7/narok_tad/output_drivers/6_final.gds"

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------

# The final database of release 1.0, which make rebuilds unchanged
[frozen]
start  = "build/narok_tad/results/asap7/narok_tad/base/6_final.odb"
keep   = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement", "ports"]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# One driver for each of the 19 outputs whose buffer stood beyond the reach
# of the Narok-TAD Specification, section 14.4
[[goal]]
figure = "cells_added"
max    = 19

# Drivers go into filler sites, so no cell of the release moves, changes
# size or goes away
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# Two nets for each driver: the one ahead of it and the port's own
[[goal]]
figure = "nets_rerouted"
max    = 38
