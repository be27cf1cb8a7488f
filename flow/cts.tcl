# ----------------------------------------------------------------------------
# cts.tcl
# Constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# exists only now. The constraints are read again with the tree marked built,
# and timing repair runs on them in place of the flow's own.
set ::clock_tree_built 1
read_sdc $::env(NAROK_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock and repair buffers came after the grid
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
