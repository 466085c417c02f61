# Worst path of each port group on a final layout, at one corner and in one mode
foreach name { PLATFORM_DIR MRE_ROOT BUDGET_MODE BUDGET_CORNER BUDGET_DEF BUDGET_SPEF BUDGET_SDC BUDGET_REPORT } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { error "budgets: $name is not set" }
}
foreach name { BUDGET_DEF BUDGET_SPEF BUDGET_SDC } {
  if { ![file readable $::env($name)] } { error "budgets: $name $::env($name) cannot be read" }
}
set mode $::env(BUDGET_MODE)
if { $mode ni { func shift } } { error "budgets: BUDGET_MODE must be func or shift, not $mode" }

source $::env(MRE_ROOT)/scripts/kit_views.tcl
read_kit_views $::env(PLATFORM_DIR) $::env(BUDGET_CORNER)
read_def $::env(BUDGET_DEF)
read_spef $::env(BUDGET_SPEF)

# The helper picks the reference pins from the propagated tree.
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

proc worst_path { label args } {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if { ![llength $paths] } { error "budgets: $label: no path" }
  return [lindex $paths 0]
}

proc path_line { name delay path } {
  format "budget %-12s %s slack %8.1f ps from %s to %s" $name $delay [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Port groups
set groups {
  request_in    from {req_valid req_data[*]}
  request_out   to   {req_ready}
  policer       from {pol_valid pol_data[*]}
  credit_0to2   from {eg0_credit[*] eg1_credit[*] eg2_credit[*]}
  credit_3      from {eg3_credit[*]}
  egress_0to2   to   {eg0_valid eg0_data[*] eg1_valid eg1_data[*] eg2_valid eg2_data[*]}
  egress_3      to   {eg3_valid eg3_data[*]}
  release       to   {rel_valid rel_handle[*] rel_count[*]}
  scan_in       from {scan_in[*]}
  scan_out      to   {scan_out[*]}
  apb_in        from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb_out       to   {apb_prdata[*] apb_pready apb_pslverr}
}
# The functional constraints hold scan_en at 0, so it has paths in shift mode only.
if { $mode eq "shift" } {
  lappend groups scan_en from {scan_en}
}

set report $::env(BUDGET_REPORT)
file delete -force $report
foreach clock { clk apb_clk } {
  puts "$clock reference: [get_full_name [lindex [at_mean_arrival $clock] 3]]"
}
foreach { name side ports } $groups {
  foreach pattern $ports {
    if { ![llength [get_ports -quiet $pattern]] } { error "budgets: group $name: no port $pattern" }
  }
  set objects [get_ports $ports]
  foreach delay { max min } {
    puts [path_line $name $delay [worst_path "$name $delay" -$side $objects -path_delay $delay]]
  }
  report_checks -$side $objects -path_delay max -format full_clock_expanded -digits 1 >> $report
}

# scan_out from the core registers alone, without the chain that ends in the APB domain
set scan_outputs [get_ports {scan_out[*]}]
puts [path_line scan_out_clk max [worst_path scan_out_clk -from [get_clocks clk] -to $scan_outputs -path_delay max]]
report_checks -from [get_clocks clk] -to $scan_outputs -path_delay max -format full_clock_expanded -digits 1 >> $report

# Tree figures
foreach clock { clk apb_clk } {
  puts [format "mean clock arrival %s %.1f ps" $clock [mean_clock_arrival $clock]]
}
report_clock_skew -digits 1

# Enables of the root clock gates
set enables [get_pins -quiet -hierarchical *u_icg/ENA]
if { ![llength $enables] } { error "budgets: no root clock gate enable" }
foreach pin $enables {
  set path [worst_path "gate enable [get_full_name $pin]" -to $pin -path_delay max]
  puts [format "gate enable %-40s slack %8.1f ps from %s" [get_full_name $pin] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
report_checks -to $enables -path_delay max -format full_clock_expanded -digits 1 >> $report
