# Parasitics of a routed revision DEF for one corner (CORNERS names one),
# for the clock check between stages
foreach name { MRE_ROUTE_DEF MRE_SPEF } {
  if { ![info exists ::env($name)] } { error "route_spef: $name is not set" }
}
source $::env(MRE_ROOT)/eco/eco2_procs.tcl
eco2_read_design $::env(MRE_ROUTE_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 $::env(CORNERS)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MRE_SPEF)
