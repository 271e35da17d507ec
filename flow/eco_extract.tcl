# Parasitics of the routed block for an ECO stage

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The extractor rewrites every wire in the database as a tree and drops the router's patch shapes, so this session
# writes no database. A database written after it gave 1,137,219 violations at 30% of the ECO route's first pass
# in the run of 52acca5, nearly all on nets that the ECO never touched.
# setRC.tcl gives the cuts their resistance, so this is the SPEF of the final report and of sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_SPEF)
