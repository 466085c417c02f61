# Clock insertion delay, skew and root-gate enable slack at one corner (OpenROAD)
set started [clock seconds]
set failures {}

proc fail { message } {
  puts "clock_report: FAIL, $message"
  exit 1
}

# A finding that fails the report, listed once every section is out
proc finding { message } {
  lappend ::failures $message
}

# Inputs: MRE_DEF MRE_SDC PLATFORM_DIR MRE_CORNER (SS, TT or FF), and when
# given MRE_SPEF, MRE_PORT_EXCLUDE (patterns of ports without a port register)
# and MRE_ROOT_GATES (pattern of the root gates' instances)
foreach name { MRE_DEF MRE_SDC PLATFORM_DIR MRE_CORNER } {
  if { ![info exists ::env($name)] } { fail "$name is not set" }
}
foreach name { MRE_DEF MRE_SDC MRE_SPEF } {
  if { [info exists ::env($name)] && ![file readable $::env($name)] } { fail "cannot read $::env($name)" }
}
set corner $::env(MRE_CORNER)
set excluded { rst_n apb_rst_n scan_* }
if { [info exists ::env(MRE_PORT_EXCLUDE)] } { set excluded $::env(MRE_PORT_EXCLUDE) }
# Root gates are the kit cells that mre_clock_gate places (u_icg), as the floorplan finds them.
set root_pattern *.u_icg
if { [info exists ::env(MRE_ROOT_GATES)] } { set root_pattern $::env(MRE_ROOT_GATES) }

# Design
source [file join [file dirname [info script]] kit_views.tcl]
if { [catch { read_kit_views $::env(PLATFORM_DIR) $corner } message] } { fail $message }
if { [catch { read_def $::env(MRE_DEF) } message] } { fail $message }
if { [catch { read_sdc $::env(MRE_SDC) } message] } { fail $message }
if { [info exists ::env(MRE_SPEF)] } {
  if { [catch { read_spef $::env(MRE_SPEF) } message] } { fail $message }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if { [llength [all_clocks]] == 0 } { fail "the constraints define no clock" }
set_propagated_clock [all_clocks]

# Root clock gates
# A clock gate is on the first level when the clock still reaches it with
# every gate's arcs disabled. One fanout query per clock replaces a fanin walk
# from each gate, and the arcs are enabled again before any timing is done.
set gates [get_cells -quiet -filter "is_clock_gate == 1" *]
set first_level {}
if { [llength $gates] } { set_disable_timing $gates }
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  foreach cell [get_fanout -from [get_property $clock sources] -flat -only_cells] {
    if { [get_property $cell is_clock_gate] } { dict set first_level [get_full_name $cell] $name }
  }
}
if { [llength $gates] } { unset_disable_timing $gates }

set root_gates {}
set other_first 0
foreach cell $gates {
  set name [get_full_name $cell]
  set matched [string match $root_pattern $name]
  if { $matched && ![dict exists $first_level $name] } {
    finding "root clock gate $name sits below another clock gate"
  } elseif { $matched } {
    lappend root_gates $cell
  } elseif { [dict exists $first_level $name] } {
    incr other_first
  }
}
if { [llength $root_gates] == 0 } { finding "no root clock gate ($root_pattern) on the first level of any clock" }

# Enable setup slack, with the constraints' derates
proc centre { cell } {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

set microns [[ord::get_db_block] getDbUnitsPerMicron]
set gate_rows {}
foreach cell $root_gates {
  set name [get_full_name $cell]
  set enable [get_pins -quiet -of_objects $cell -filter "name == ENA"]
  set paths [expr { $enable eq "" ? {} : [find_timing_paths -to $enable -path_delay max] }]
  if { [llength $paths] == 0 } {
    finding "no setup check at the enable of root clock gate $name"
    continue
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if { [get_property $other slack] < [get_property $path slack] } { set path $other }
  }
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set flop [get_cells -quiet -of_objects $start]
  if { $flop eq "" } {
    set source "[get_full_name $start] (port)"
    set distance ""
  } else {
    set source [get_full_name $flop]
    lassign [centre $cell] gate_x gate_y
    lassign [centre $flop] flop_x flop_y
    set distance [format "%.1f um" [expr { (abs($gate_x - $flop_x) + abs($gate_y - $flop_y)) / $microns }]]
  }
  set clock [dict get $first_level $name]
  lappend gate_rows [list $name $clock $slack $source $distance]
  if { $slack < 0 } { finding "root clock gate $name has enable setup slack [format %.1f $slack]" }
}

# Arrivals are nominal from here: the derates for on-chip variation are
# timing margins, not part of the tree.
unset_timing_derate

# Register and macro clock pins, with their arrivals
# The late arrival of the rising clock at a clock pin is its insertion
# delay; the skew of a group is the spread of those arrivals.
set arrival {}
set register {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set arrival $name [get_property $pin arrival_max_rise]
  dict set register [get_full_name [get_cells -of_objects $pin]] $name
}

# Macro clock pins are the pins that a macro's Liberty view marks as clocks.
# The timer takes only a pin with a clock-to-output arc for a register clock,
# and that leaves out a register file's write clock (wclk), which has setup
# and hold checks only.
set macro_pin {}
set macro_rows {}
foreach cell [get_cells *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if { ![$master isBlock] } { continue }
  set cell_name [get_full_name $cell]
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if { $library_cell eq "" } {
    finding "macro $cell_name ([$master getName]) has no Liberty view"
    continue
  }
  set clock_ports [get_lib_pins -quiet -of_objects $library_cell -filter "is_clock == 1"]
  if { [llength $clock_ports] == 0 } {
    finding "macro $cell_name ([$master getName]) has no clock pin in its Liberty view"
    continue
  }
  foreach port $clock_ports {
    set pin [get_pins -quiet -of_objects $cell -filter "name == [get_property $port name]"]
    set pin_name "$cell_name/[get_property $port name]"
    # The timer gives NULL for the net of an unconnected pin.
    set net [expr { $pin eq "" ? "" : [get_nets -quiet -of_objects $pin] }]
    if { $net eq "NULL" } { set net "" }
    set clocks [expr { $net eq "" ? {} : [lmap clock [get_property $pin clocks] { get_full_name $clock }] }]
    if { $net eq "" } {
      finding "macro clock pin $pin_name is on no clock net (it has no net)"
    } elseif { [llength $clocks] == 0 } {
      finding "macro clock pin $pin_name is on no clock net ([get_full_name $net] carries no clock)"
    } else {
      dict set macro_pin $pin_name $clocks
      dict set arrival $pin_name [get_property $pin arrival_max_rise]
    }
    lappend macro_rows [list $pin_name [$master getName] $clocks]
  }
}
if { [llength $macro_rows] == 0 } { finding "no macro clock pin found" }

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
set port_pin {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clock_ports || [excluded $name] } { continue }
  set net [get_nets -quiet $name]
  if { $net eq "" } { continue }
  foreach cell [registers_from [get_pins -quiet -of_objects $net -filter "direction == input"] forward] {
    dict set port_pin [dict get $register $cell] 1
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if { [excluded $name] } { continue }
  set net [get_nets -quiet $name]
  if { $net eq "" } { continue }
  foreach cell [registers_from [get_pins -quiet -of_objects $net -filter "direction == output"] backward] {
    dict set port_pin [dict get $register $cell] 1
  }
}
if { [dict size $port_pin] == 0 } { finding "no port registers found" }

# Report
proc summary { label names } {
  if { [llength $names] == 0 } {
    puts [format "%-36s %8d" $label 0]
    return
  }
  set arrivals [lsort -real -index 0 [lmap name $names { list [dict get $::arrival $name] $name }]]
  set sum 0.0
  foreach item $arrivals { set sum [expr { $sum + [lindex $item 0] }] }
  lassign [lindex $arrivals 0] low earliest
  lassign [lindex $arrivals end] high latest
  puts [format "%-36s %8d %10.1f %10.1f %10.1f %10.1f" $label [llength $arrivals] \
    $low [expr { $sum / [llength $arrivals] }] $high [expr { $high - $low }]]
  puts "  earliest $earliest, latest $latest"
}

set time_unit [sta::unit_scale_suffix time]
puts "Clock report at corner $corner (time unit $time_unit)"
puts ""
puts "Root clock gates, setup slack at the enable with the constraints' derates"
puts [format "%-36s %-8s %10s  %-36s %s" gate clock slack "enable from" distance]
foreach row $gate_rows {
  lassign $row name clock slack source distance
  puts [format "%-36s %-8s %10.1f  %-36s %s" $name $clock $slack $source $distance]
}
puts "Other clock gates on the first level of a clock: $other_first"

puts ""
puts "Insertion delay and skew, nominal late rising arrival at the clock pins"
puts [format "%-36s %8s %10s %10s %10s %10s" group count min mean max skew]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  if { [llength $pins] == 0 } {
    finding "clock $name reaches no register"
    continue
  }

  # A register clock pin on the clock port's own net means no tree was built.
  set direct 0
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if { $net ne "" } { incr direct [llength [get_pins -quiet -of_objects $net -filter "is_register_clock == 1"]] }
  }
  if { $direct } { finding "clock $name has no clock tree: $direct register clock pins on its port net" }

  set registers {}
  set macros {}
  set at_ports {}
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    if { ![dict exists $macro_pin $pin_name] } { lappend registers $pin_name }
    if { [dict exists $port_pin $pin_name] } { lappend at_ports $pin_name }
  }
  dict for { pin_name clocks } $macro_pin {
    if { $name in $clocks } { lappend macros $pin_name }
  }
  summary "$name, registers" $registers
  summary "$name, port registers" $at_ports
  summary "$name, macros" $macros
}

puts ""
puts "Macro clock pins, nominal late rising arrival"
puts [format "%-48s %-20s %-8s %10s" pin macro clock arrival]
foreach row [lsort -index 0 $macro_rows] {
  lassign $row pin_name master clocks
  if { [llength $clocks] == 0 } {
    puts [format "%-48s %-20s %-8s %10s" $pin_name $master none -]
    continue
  }
  puts [format "%-48s %-20s %-8s %10.1f" $pin_name $master [join $clocks ,] [dict get $arrival $pin_name]]
}

puts ""
puts "Below each root clock gate, registers and macros"
foreach cell $root_gates {
  set name [get_full_name $cell]
  set below {}
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat] {
    set pin_name [get_full_name $pin]
    if { [dict exists $arrival $pin_name] } { lappend below $pin_name }
  }
  if { [llength $below] == 0 } { finding "root clock gate $name clocks no register" }
  summary $name $below
}

# Clock transitions
# The timer does not hold clock pins to set_max_transition -clock_path, so
# the limit is read from the constraints' text and checked here on every pin
# of the nets that the DEF marks as clock nets.
set limit ""
set sdc_text [read [set stream [open $::env(MRE_SDC)]]]
close $stream
regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $sdc_text -> limit
puts ""
if { $limit eq "" } {
  finding "the constraints set no clock transition limit (set_max_transition -clock_path)"
} else {
  set worst 0.0
  set worst_pin ""
  set checked 0
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } { continue }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { $pin eq "" } { continue }
      set slew [get_property $pin slew_max]
      incr checked
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if { $slew > $limit } { lappend over [format "%s %.1f" [get_full_name $pin] $slew] }
    }
  }
  puts [format "Clock transitions: %d clock-net pins, worst %.1f at %s, limit %s" $checked $worst $worst_pin $limit]
  if { $checked == 0 } { finding "the DEF marks no clock net" }
  foreach entry [lrange $over 0 9] { puts "  over the limit: $entry" }
  if { [llength $over] } { finding "[llength $over] clock-net pins over the clock transition limit of $limit" }
}

puts ""
foreach message $failures {
  puts "clock_report: FAIL, $message"
}
set elapsed [expr { [clock seconds] - $started }]
if { [llength $failures] } {
  puts "clock_report: FAIL at corner $corner, [llength $failures] findings ($elapsed s)"
  exit 1
}
puts "clock_report: PASS at corner $corner ($elapsed s)"
