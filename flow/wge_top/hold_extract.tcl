# Hold after the ECO, step 1 of 3 (Makefile, hold-wge_top): parasitics of
# the ECO's routing, in a session of its own as in eco_extract.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_hold_routed.spef
