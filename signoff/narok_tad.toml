# ----------------------------------------------------------------------------
# narok_tad.toml
# Sign-off configuration of the narok_tad block
# ----------------------------------------------------------------------------

include = ["signoff/narok_tad.limits.toml", "signoff/narok_tad.sources.toml", "signoff/narok_tad.common.toml",
           "signoff/narok_tad.modes.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/narok_tad/results/asap7/narok_tad/base/1_2_yosys.v"
odb   = "build/narok_tad/results/asap7/narok_tad/base/6_final.odb"
gds   = "build/narok_tad/results/asap7/narok_tad/base/6_final.gds"
