# Slack of the paths that revision B changes, at one corner (CORNERS names one)
foreach name { MRE_ECO_PATHS_ODB MRE_SPEF MRE_MODE_SDC MRE_ECO_PATHS_REPORT } {
  if { ![info exists ::env($name)] } { error "revb_paths: $name is not set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MRE_ECO_PATHS_ODB)
set ::clock_tree_built 1
read_sdc $::env(MRE_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(MRE_SPEF)
set_propagated_clock [all_clocks]

# Worst path of a group, setup and hold, in ps
proc worst { kind ports } {
  set side [expr { $kind eq "in" ? "-from" : "-to" }]
  set found {}
  foreach delay { max min } {
    set paths [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if { ![llength $paths] } { error "revb_paths: no $delay path for $ports" }
    set path [lindex $paths 0]
    set pin [get_full_name [get_property $path endpoint]]
    lappend found [format "%.1f" [get_property $path slack]] $pin
  }
  return $found
}

set corner $::env(CORNERS)
set stream [open $::env(MRE_ECO_PATHS_REPORT) w]
puts $stream [format "%-8s %-14s %9s %9s  %s" corner group setup_ps hold_ps "worst setup endpoint"]
foreach { group kind ports } {
  req_in in {req_valid req_data[*]}
  eg3_out out {eg3_valid eg3_data[*]}
  eg3_credit in {eg3_credit[*]}
  eg012_out out {eg0_valid eg0_data[*] eg1_valid eg1_data[*] eg2_valid eg2_data[*]}
} {
  lassign [worst $kind $ports] setup setup_pin hold hold_pin
  puts $stream [format "%-8s %-14s %9s %9s  %s" $corner $group $setup $hold $setup_pin]
}
close $stream
puts [exec cat $::env(MRE_ECO_PATHS_REPORT)]
