# Parasitics of the final layout for one corner (CORNERS names one)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit has one set of extraction rules, so every corner extracts model 0.
define_process_corner -ext_model_index 0 $::env(CORNERS)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MRE_SPEF)
