# Latest arrival at the drivers of the cone's inputs on the base, at SS, and
# the clock arrival at the spare flops, for the timing of the spare mapping
foreach name { MRE_METAL_IN_DEF MRE_METAL_NETS MRE_METAL_SPEF MRE_METAL_OUT } {
  if { ![info exists ::env($name)] } { error "metal_arrivals: $name is not set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MRE_ROOT)/eco/eco2_procs.tcl
eco2_read_design $::env(MRE_METAL_IN_DEF)
read_spef $::env(MRE_METAL_SPEF)
read_sdc $::env(MRE_FUNC_SDC)
set_propagated_clock [all_clocks]

proc latest { pin } {
  set found 0.0
  foreach kind { arrival_max_rise arrival_max_fall } {
    set value [get_property $pin $kind]
    if { $value ne "" && $value > $found } { set found $value }
  }
  return $found
}

set out [open $::env(MRE_METAL_OUT).new w]
set clocks {}
foreach inst [$block getInsts] {
  if { [string match spare_*_ff* [$inst getName]] } {
    # The rising edge alone: the falling one comes half a period later.
    lappend clocks [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
if { ![llength $clocks] } { error "metal_arrivals: no spare flops" }
set clocks [lsort -real $clocks]
puts $out "clock [lindex $clocks [expr { [llength $clocks] / 2 }]]"
foreach name [eco2_read_lines $::env(MRE_METAL_NETS)] {
  set net [eco2_net $name]
  if { $net eq "NULL" } { error "metal_arrivals: net $name is not in the base" }
  set arrival ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set arrival [latest [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  if { $arrival eq "" } {
    foreach bterm [$net getBTerms] { set arrival [latest [get_ports [$bterm getName]]] }
  }
  if { $arrival eq "" } { error "metal_arrivals: net $name has no driver" }
  puts $out "net $name $arrival"
}
close $out
file rename -force $::env(MRE_METAL_OUT).new $::env(MRE_METAL_OUT)
puts "metal_arrivals: [llength [eco2_read_lines $::env(MRE_METAL_NETS)]] nets, median clock arrival at the spare flops\
  [format %.1f [lindex $clocks [expr { [llength $clocks] / 2 }]]] ps"
