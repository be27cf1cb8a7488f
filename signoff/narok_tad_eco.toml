# ----------------------------------------------------------------------------
# narok_tad_eco.toml
# Sign-off configuration of the output driver ECO
# ----------------------------------------------------------------------------

include = ["signoff/narok_tad.limits.toml", "signoff/narok_tad.sources.toml", "signoff/narok_tad.common.toml"]
name     = "narok_tad-eco"
design   = "design.json"
patience = 3

[files]
synth = "build/narok_tad/results/asap7/narok_tad/base/1_2_yosys.v"
odb   = "build/narok_tad/results/asap7/narok_tad/output_drivers/6_final.odb"
gds   = "build/narok_tad/results/asap7/narok_tad/output_drivers/6_final.gds"

[frozen]
start  = "build/narok_tad/results/asap7/narok_tad/base/6_final.odb"
keep   = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement", "ports"]
except = ["FILLER*"]
reason = "fillers give way to the new output drivers"

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_moved"
max    = 0
