# Checks of the placed design, run in the flow's environment
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set failed {}
proc verdict { name ok detail } {
  puts "Check $name: [expr { $ok ? {pass} : {FAIL} }] $detail"
  if { !$ok } { lappend ::failed $name }
}

# Constraints
# Untimed endpoints, unclocked registers, loops and lost generated clocks
# fail. The resets are bounded by set_max_delay and have no input delay, so
# missing port delays are only listed.
proc gaps { report args } {
  check_setup -verbose {*}$args > $report
  set in [open $report]
  set text [string trim [read $in]]
  close $in
  puts $text
  return [regexp -all -line {^Warning: } $text]
}
set count [gaps $::env(REPORTS_DIR)/checks_setup.rpt -unconstrained_endpoints -no_clock -loops -generated_clocks]
verdict constraints [expr { $count == 0 }] "(check_setup: $count kinds of gap)"
gaps $::env(REPORTS_DIR)/checks_ports.rpt -no_input_delay -no_output_delay

# Placement of cells and macros
set report $::env(REPORTS_DIR)/checks_placement.rpt
set ok [expr { ![catch { check_placement -verbose -report_file_name $report } message] }]
verdict placement $ok [expr { $ok ? "(check_placement)" : $message }]

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } { incr unplaced }
}
verdict placed [expr { $unplaced == 0 }] "($unplaced instances not placed)"

# Supply nets: every shape joined and every supply pin on its net
foreach net { VDD VSS } {
  set ok [expr { ![catch { check_power_grid -net $net -error_file $::env(REPORTS_DIR)/checks_grid_$net.rpt } message] }]
  verdict grid_$net $ok [expr { $ok ? "(check_power_grid)" : $message }]
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } { incr loose }
  }
}
verdict supply_pins [expr { $loose == 0 }] "($loose supply pins on no net)"

# Static drop, for information: the flow's own analysis needs resistance on
# M8 and M9, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net { VDD VSS } {
  if { [catch { analyze_power_grid -net $net -corner slow } message] } {
    puts "Drop $net: not analyzed, $message"
  }
}

# Timing at the slow corner, for information (ideal clocks)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

if { [llength $failed] } {
  puts "Checks failed: $failed"
  exit 1
}
puts "Checks passed"
