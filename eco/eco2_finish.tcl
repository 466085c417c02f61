# Final database of the release 1.1 ECO: route check, fill, supply
# connections, results under the names of the base flow's final stage
foreach name { MRE_ECO2_IN_DEF RESULTS_DIR } {
  if { ![info exists ::env($name)] } { error "eco2_finish: $name is not set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MRE_ROOT)/eco/eco2_procs.tcl
eco2_read_design $::env(MRE_ECO2_IN_DEF)

# Route check
# The router only counts here, so that no wire moves, and the wiring check
# finds nets that are open or have dead ends.
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set faults [check_wiring]
puts "eco2_finish: $violations routing violations, $faults wiring faults"
if { $violations != 0 || $faults != 0 } { error "eco2_finish: $violations routing violations and $faults wiring faults" }

# Fill and supply connections
filler_placement $::env(FILL_CELLS)
eco2_global_connect
check_placement -verbose

# Results. The database and the DEF are written ahead of the extraction.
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
write_spef $results/eco2_finish.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $results/eco2_finish.spef }
read_sdc $::env(MRE_ROOT)/flow/flow.sdc
set_propagated_clock [all_clocks]
puts [eco2_slack_line "eco2_finish: layout constraints"]
write_sdc $results/6_final.sdc.new
foreach name { 6_final.odb 6_final.def 6_final.v 6_final.sdc } { file rename -force $results/$name.new $results/$name }
