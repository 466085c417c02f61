# Final database of revision B: route check, fill, supply connections
foreach name { MRE_ECO_IN_DEF RESULTS_DIR } {
  if { ![info exists ::env($name)] } { error "revb_finish: $name is not set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(MRE_ECO_IN_DEF)
set block [ord::get_db_block]

# Route check
# The spliced wiring was clean in the scratch session, so the router finds
# no net to route here and only counts violations. Should it find some, it
# mends them, which may move clock wires; the clock comparison after this
# stage would show that.
source $::env(FASTROUTE_TCL)
source $::env(MRE_ROOT)/flow/pre_global_route.tcl
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/revb_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "revb_finish: $violations routing violations"
if { $violations != 0 } { error "revb_finish: $violations routing violations left" }

# Fill and supply connections
# A DEF carries no global connection rules, so the base grid script's rules
# are applied again, read from that script.
filler_placement $::env(FILL_CELLS)
set grid_script [open $::env(MRE_ROOT)/flow/pdn.tcl]
set rules 0
foreach line [split [read $grid_script] "\n"] {
  if { [regexp {^add_global_connection } $line] } {
    eval $line
    incr rules
  }
}
close $grid_script
if { $rules == 0 } { error "revb_finish: no add_global_connection in flow/pdn.tcl" }
global_connect
check_placement -verbose

# Results, under the names of the base flow's final stage. The database and
# the DEF are written ahead of the extraction.
set results $::env(RESULTS_DIR)
file mkdir $results
write_db $results/6_final.odb.new
write_def $results/6_final.def.new
write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v.new

# Constraints as the base flow writes them: the layout constraints, read
# against the tree and the extracted wires
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/revb_finish.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $results/revb_finish.spef }
read_sdc $::env(MRE_FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc $results/6_final.sdc.new
foreach name { 6_final.odb 6_final.def 6_final.v 6_final.sdc } { file rename -force $results/$name.new $results/$name }
