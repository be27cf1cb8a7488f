# ----------------------------------------------------------------------------
# narok_tad.toml
# Sign-off configuration of the narok_tad block
# ----------------------------------------------------------------------------

include = "signoff/narok_tad.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/narok_tad/results/asap7/narok_tad/base/1_2_yosys.v"
odb   = "build/narok_tad/results/asap7/narok_tad/base/6_final.odb"
gds   = "build/narok_tad/results/asap7/narok_tad/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/narok_tad.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/narok_tad_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets not given by the specification
# ----------------------------------------------------------------------------

# Scan ports are test-only, and shift mode has no functional budget. Each has
# a fifth of its clock's period outside the block.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the 16 chains are inserted after floorplan and global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"
