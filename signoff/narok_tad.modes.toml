# ----------------------------------------------------------------------------
# narok_tad.modes.toml
# Modes of releases 1.0 to 1.3
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/narok_tad.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/narok_tad_shift.sdc"]
