# ----------------------------------------------------------------------------
# macro_checks.sdc
# Derate of the register files' setup and hold checks
# ----------------------------------------------------------------------------

# The register files have only a typical view, whose setup and hold checks
# at the input pins take the same 10% as their delays. A -cell_delay derate
# leaves the checks alone. OpenSTA applies the late check derate to setup
# and the early one to hold, so both are 1.10 to widen both checks.
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_*]
