# Clock insertion delay and skew at one corner, from the registers' clock-pin arrivals (OpenROAD)
proc fail { message } {
  puts "clock_report: FAIL, $message"
  exit 1
}

# Inputs: MRE_DEF MRE_SDC PLATFORM_DIR MRE_CORNER (SS, TT or FF), and when
# given MRE_SPEF and MRE_PORT_EXCLUDE (patterns of ports without a port register)
foreach name { MRE_DEF MRE_SDC PLATFORM_DIR MRE_CORNER } {
  if { ![info exists ::env($name)] } { fail "$name is not set" }
}
foreach name { MRE_DEF MRE_SDC } {
  if { ![file readable $::env($name)] } { fail "cannot read $::env($name)" }
}
set corner $::env(MRE_CORNER)
set excluded { rst_n apb_rst_n scan_* }
if { [info exists ::env(MRE_PORT_EXCLUDE)] } { set excluded $::env(MRE_PORT_EXCLUDE) }

# Design
source [file join [file dirname [info script]] kit_views.tcl]
if { [catch { read_kit_views $::env(PLATFORM_DIR) $corner } message] } { fail $message }
read_def $::env(MRE_DEF)
read_sdc $::env(MRE_SDC)
# Arrivals are nominal: the derates for on-chip variation are timing margins,
# not part of the tree.
unset_timing_derate
if { [info exists ::env(MRE_SPEF)] } {
  read_spef $::env(MRE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
if { [llength [all_clocks]] == 0 } { fail "the constraints define no clock" }

# Registers, by instance, with their clock pins
set register {}
foreach pin [all_registers -clock_pins] {
  dict set register [get_full_name [get_cells -of_objects $pin]] $pin
}

# Port registers: the first registers behind an input and ahead of an
# output. The walk goes through port buffers and the hold buffers that
# repair adds, up to ten cells deep.
proc excluded { port } {
  foreach pattern $::excluded {
    if { [string match $pattern $port] } { return 1 }
  }
  return 0
}

proc registers_from { pins direction } {
  set next_side [expr { $direction eq "forward" ? "output" : "input" }]
  set this_side [expr { $direction eq "forward" ? "input" : "output" }]
  set found {}
  set seen {}
  for { set depth 0 } { $depth <= 10 && [llength $pins] } { incr depth } {
    set further {}
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell eq "" } { continue }
      set name [get_full_name $cell]
      if { [dict exists $seen $name] } { continue }
      dict set seen $name 1
      if { [dict exists $::register $name] } {
        lappend found $name
        continue
      }
      foreach next [get_pins -quiet -of_objects $cell -filter "direction == $next_side"] {
        set net [get_nets -quiet -of_objects $next]
        if { $net ne "" } { lappend further {*}[get_pins -quiet -of_objects $net -filter "direction == $this_side"] }
      }
    }
    set pins $further
  }
  return $found
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_registers {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clock_ports || [excluded $name] } { continue }
  set net [get_nets -quiet $name]
  if { $net eq "" } { continue }
  lappend port_registers {*}[registers_from [get_pins -quiet -of_objects $net -filter "direction == input"] forward]
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if { [excluded $name] } { continue }
  set net [get_nets -quiet $name]
  if { $net eq "" } { continue }
  lappend port_registers {*}[registers_from [get_pins -quiet -of_objects $net -filter "direction == output"] backward]
}
set at_port {}
foreach name $port_registers { dict set at_port $name 1 }
if { [dict size $at_port] == 0 } { fail "no port registers found" }

# Insertion delay and skew
# The late arrival of the rising clock at each register's clock pin is its
# insertion delay; the skew of a group is the spread of those arrivals.
proc summary { label pins } {
  set arrivals [lsort -real -index 0 [lmap pin $pins { list [get_property $pin arrival_max_rise] [get_full_name $pin] }]]
  set sum 0.0
  foreach arrival $arrivals { set sum [expr { $sum + [lindex $arrival 0] }] }
  lassign [lindex $arrivals 0] low earliest
  lassign [lindex $arrivals end] high latest
  puts [format "%-24s %8d %10.1f %10.1f %10.1f %10.1f" $label [llength $arrivals] \
    $low [expr { $sum / [llength $arrivals] }] $high [expr { $high - $low }]]
  puts "  earliest $earliest, latest $latest"
}

puts "Clock report at corner $corner (time unit [sta::unit_scale_suffix time])"
puts [format "%-24s %8s %10s %10s %10s %10s" "clock, registers" count "min" "mean" "max" "skew"]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  if { [llength $pins] == 0 } { fail "clock $name reaches no register" }

  # A register clock pin on the clock port's own net means no tree was built.
  set direct 0
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if { $net eq "" } { continue }
    foreach pin $pins {
      if { [get_full_name [get_nets -quiet -of_objects $pin]] eq [get_full_name $net] } { incr direct }
    }
  }
  if { $direct } { fail "clock $name has no clock tree: $direct register clock pins on its port net" }

  summary "$name, all" $pins
  set at_ports [lmap pin $pins {
    expr { [dict exists $at_port [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue] }
  }]
  if { [llength $at_ports] } {
    summary "$name, port registers" $at_ports
  } else {
    puts [format "%-24s %8d" "$name, port registers" 0]
  }
}
puts "clock_report: done at corner $corner"
