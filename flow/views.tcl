# Hand-off views of one corner (CORNERS names one): the timing model, and
# the LEF abstract with the first corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set views $::env(MRE_VIEWS)

# The model is written from the functional mode's constraints without their
# set_driving_cell lines, which write_timing_model would count into every arc.
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(MRE_MODEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $views/mre_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name mre_$corner $views/mre_$corner.lib

if { $::env(MRE_VIEWS_LEF) } {
  write_abstract_lef -bloat_occupied_layers $views/mre.lef
}
