# ----------------------------------------------------------------------------
# narok_tad_flow.sdc
# Functional constraints with scan enable free, for the flow
# ----------------------------------------------------------------------------

# The flow reads a copy of this file from its results, so the functional
# constraints are found by the path that config.mk exports.
source $::env(NAROK_FUNC_SDC)

# The flow leaves scan_en free, because repair skips a net held by case
# analysis and would leave its 7,000 loads on the port buffer. It gets no
# clock, because every mode holds it constant and no mode times its paths.
unset_case_analysis [get_ports scan_en]
