# Timing of the final layout in one mode (MRE_MODE_SDC) at one corner
# (CORNERS names one), from its SPEF
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC helper picks the register nearest the mean clock arrival as each
# port's reference when the SDC is read. Read before the parasitics, it
# picked one 13 ps late on mre_1g-revb, so a level that sets MRE_SPEF_FIRST
# reads the parasitics first, as sign-off does.
if { [info exists ::env(MRE_SPEF_FIRST)] && $::env(MRE_SPEF_FIRST) } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(MRE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MRE_MODE_SDC)
} else {
  set ::clock_tree_built 1
  read_sdc $::env(MRE_MODE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(MRE_SPEF)
}
set_propagated_clock [all_clocks]

set report $::env(MRE_TIMING_REPORT)
puts "Timing [file rootname [file tail $report]]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_clock_skew -digits 1 >> $report

# Clock pin slew in ps (the timer gives seconds), against the limit at the
# typical corner
set worst 0
set over 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr { 1e12 * max([$vertex slew rise max], [$vertex slew fall max]) }]
  if { $slew > $worst } { set worst $slew; set worst_pin [get_full_name $pin] }
  if { $slew > $::env(MRE_CLOCK_SLEW_LIMIT) } { incr over }
}
puts [format "worst clock pin slew %.1f at %s, %d pins over %s" $worst $worst_pin $over $::env(MRE_CLOCK_SLEW_LIMIT)]
