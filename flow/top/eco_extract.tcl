# Parasitics of the routed top, for the fix-up after routing (eco.tcl)
# A session of its own, which writes no database: extraction in the session
# that writes the database drops the detailed router's patches (run 019).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
