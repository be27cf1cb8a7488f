# ----------------------------------------------------------------------------
# narok_tad_tree.toml
# Sign-off configuration of release 1.2, the rebuilt clock tree
# ----------------------------------------------------------------------------

include = ["signoff/narok_tad.limits.toml", "signoff/narok_tad.sources.toml", "signoff/narok_tad.common.toml",
           "signoff/narok_tad.modes.toml"]
name     = "narok_tad-tree"
design   = "design.json"
patience = 3

[files]
synth = "build/narok_tad/results/asap7/narok_tad/base/1_2_yosys.v"
odb   = "build/narok_tad/results/asap7/narok_tad/tree/6_final.odb"
gds   = "build/narok_tad/results/asap7/narok_tad/tree/6_final.gds"

# ----------------------------------------------------------------------------
# Targets of release 1.2
# ----------------------------------------------------------------------------

# Clock network power at the bench's workload, 9.55 mW in release 1.1. Each
# engine's share of the line card's thermal budget counts eight times.
[[goal]]
figure = "clock_power_mw"
max    = 7.0

# Power outside the macros, 23.2 mW in release 1.1, of which the clock
# network is the largest part
[[goal]]
figure = "power_outside_macros_mw"
value  = "power_mw - macro_power_mw"
max    = 20.5

# Whole block at the bench's workload, 102.9 mW in release 1.1
[[goal]]
figure = "power_mw"
max    = 100.0
