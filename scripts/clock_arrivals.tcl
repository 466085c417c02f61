# Clock arrival at every clock-net sink, and the cells that drive clock nets, at one corner (OpenROAD)
proc fail { message } {
  puts "clock_arrivals: FAIL, $message"
  exit 1
}

# Inputs: MRE_DEF MRE_SDC MRE_SPEF PLATFORM_DIR MRE_CORNER (SS or FF) MRE_ARRIVALS (output)
foreach name { MRE_DEF MRE_SDC MRE_SPEF PLATFORM_DIR MRE_CORNER MRE_ARRIVALS } {
  if { ![info exists ::env($name)] } { fail "$name is not set" }
}
foreach name { MRE_DEF MRE_SDC MRE_SPEF } {
  if { ![file readable $::env($name)] } { fail "cannot read $::env($name)" }
}

source [file join [file dirname [info script]] kit_views.tcl]
if { [catch { read_kit_views $::env(PLATFORM_DIR) $::env(MRE_CORNER) } message] } { fail $message }
read_def $::env(MRE_DEF)
set ::clock_tree_built 1
read_sdc $::env(MRE_SDC)
# Arrivals are nominal: the derates are timing margins, not part of the tree.
unset_timing_derate
read_spef $::env(MRE_SPEF)
set_propagated_clock [all_clocks]
if { [llength [all_clocks]] == 0 } { fail "the constraints define no clock" }

# Clock nets are those that the DEF marks as clock nets, the clock ports'
# own nets among them. Every input on them is a clock pin, and every
# driver a clock cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } { lappend nets $net }
}
if { ![llength $nets] } { fail "no clock nets in $::env(MRE_DEF)" }

set stream [open $::env(MRE_ARRIVALS) w]
set pins 0
set cells 0
foreach net $nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [$iterm isOutputSignal] } {
      lassign [$inst getLocation] x y
      puts $stream [join [list cell [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr { $x / double($dbu) }]] [format %.3f [expr { $y / double($dbu) }]] [$inst getOrient]] "\t"]
      incr cells
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } { fail "the timer has no pin $name" }
    set values {}
    foreach property { arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall } {
      set value [get_property $pin $property]
      if { ![string is double -strict $value] } { fail "$name has no $property ($value)" }
      lappend values [format %.3f $value]
    }
    puts $stream [join [list pin $name {*}$values] "\t"]
    incr pins
  }
}
close $stream
puts "clock_arrivals: [llength $nets] clock nets, $cells clock cells, $pins clock pins at corner $::env(MRE_CORNER)\
  (time unit [sta::unit_scale_suffix time]) in $::env(MRE_ARRIVALS)"
