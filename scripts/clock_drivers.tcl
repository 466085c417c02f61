# Arrival, slew and load at every clock cell's input and output pin (OpenROAD)
proc fail { message } {
  puts "clock_drivers: FAIL, $message"
  exit 1
}

foreach name { MRE_DEF MRE_SDC MRE_SPEF PLATFORM_DIR MRE_CORNER MRE_DRIVERS } {
  if { ![info exists ::env($name)] } { fail "$name is not set" }
}
source [file join [file dirname [info script]] kit_views.tcl]
if { [catch { read_kit_views $::env(PLATFORM_DIR) $::env(MRE_CORNER) } message] } { fail $message }
read_def $::env(MRE_DEF)
set ::clock_tree_built 1
read_sdc $::env(MRE_SDC)
unset_timing_derate
read_spef $::env(MRE_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set stream [open $::env(MRE_DRIVERS) w]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set instance [$inst getName]
    set output [get_pins -quiet "$instance/[[$iterm getMTerm] getName]"]
    if { $output eq "" } { fail "no pin for the output of $instance" }
    # The timer has no load property, so the load is read off report_net,
    # which gives the rise-fall range of the pin capacitance; the larger is kept.
    sta::with_output_to_variable report [list report_net -digits 5 [$net getName]]
    if { ![regexp {Total capacitance: ([0-9.]+)-?([0-9.]*)} $report -> low high] } {
      fail "no total capacitance for [$net getName]"
    }
    set load [expr { $high eq "" ? $low : $high }]
    set fields [list out "$instance/[[$iterm getMTerm] getName]" [$net getName] [[$inst getMaster] getName] $load]
    foreach property { arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall } {
      lappend fields [format %.3f [get_property $output $property]]
    }
    puts $stream [join $fields "\t"]
    foreach input [get_pins -quiet "$instance/*"] {
      if { [get_property $input direction] ne "input" } { continue }
      set fields [list in [get_full_name $input] $instance]
      foreach property { arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall } {
        set value [get_property $input $property]
        if { ![string is double -strict $value] } { set value nan }
        lappend fields $value
      }
      puts $stream [join $fields "\t"]
    }
  }
}
close $stream
puts "clock_drivers: done"
