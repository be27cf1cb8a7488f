# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed stage, in a session of its own
# ----------------------------------------------------------------------------

# extract_parasitics drops the router's patches from the database in memory,
# so this session writes only the SPEF, never the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_STAGE).odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).spef
