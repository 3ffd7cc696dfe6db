# Parasitics of a routed level, for the fix-up after routing (flavour_eco.tcl)
# A session of its own, which writes no database: extraction in the session
# that writes the database drops the detailed router's patches (run 019).
# ECO_INPUT names the routed database, ECO_SPEF the file written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
