# Clock arrival, setup and hold slack at every macro clock pin, at one corner (OpenROAD)
set failures {}

proc fail { message } {
  puts "macro_clock_slack: FAIL, $message"
  exit 1
}

proc finding { message } {
  lappend ::failures $message
}

# Inputs: MRE_DEF MRE_SDC PLATFORM_DIR MRE_CORNER, and when given MRE_SPEF,
# MRE_MACRO_COUNT (macros expected, 14), MRE_ROOT_GATES (pattern of the
# root gates' instances) and MRE_MACRO_OFFSETS (planned offsets)
foreach name { MRE_DEF MRE_SDC PLATFORM_DIR MRE_CORNER } {
  if { ![info exists ::env($name)] } { fail "$name is not set" }
}
foreach name { MRE_DEF MRE_SDC MRE_SPEF MRE_MACRO_OFFSETS } {
  if { [info exists ::env($name)] && ![file readable $::env($name)] } { fail "cannot read $::env($name)" }
}
set corner $::env(MRE_CORNER)
set expected 14
if { [info exists ::env(MRE_MACRO_COUNT)] } { set expected $::env(MRE_MACRO_COUNT) }
set root_pattern *.u_icg
if { [info exists ::env(MRE_ROOT_GATES)] } { set root_pattern $::env(MRE_ROOT_GATES) }

# Planned offsets, one row a tab-separated instance, clock pin, offset and
# tolerance in ps. Either name can be a glob, and a pin takes the first row
# that matches it.
set plan {}
if { [info exists ::env(MRE_MACRO_OFFSETS)] } {
  set plan_name [file tail $::env(MRE_MACRO_OFFSETS)]
  set stream [open $::env(MRE_MACRO_OFFSETS)]
  set number 0
  while { [gets $stream text] >= 0 } {
    incr number
    if { [string trim $text] eq "" || [string index [string trim $text] 0] eq "#" } { continue }
    set fields [lmap field [split $text \t] { string trim $field }]
    lassign $fields instance clock_pin offset tolerance
    if { [llength $fields] != 4 || $instance eq "" || $clock_pin eq "" || ![string is double -strict $offset]
         || ![string is double -strict $tolerance] || $tolerance < 0 } {
      close $stream
      fail "line $number of $plan_name not read: $text"
    }
    lappend plan [list $number $instance $clock_pin $offset $tolerance]
  }
  close $stream
  if { [llength $plan] == 0 } { fail "$plan_name plans no offset" }
}

# Design
source [file join [file dirname [info script]] kit_views.tcl]
if { [catch { read_kit_views $::env(PLATFORM_DIR) $corner } message] } { fail $message }
if { [catch { read_def $::env(MRE_DEF) } message] } { fail $message }
set ::clock_tree_built 1
if { [catch { read_sdc $::env(MRE_SDC) } message] } { fail $message }
if { [info exists ::env(MRE_SPEF)] } {
  if { [catch { read_spef $::env(MRE_SPEF) } message] } { fail $message }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if { [llength [all_clocks]] == 0 } { fail "the constraints define no clock" }
set_propagated_clock [all_clocks]

# Macros and the pins that each clock pin times
# A clock pin's inputs are those whose setup check its Liberty view relates
# to it, and its outputs those that it launches.
proc port_name { port } {
  return [get_property $port name]
}

set macros {}
foreach cell [get_cells *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if { [$master isBlock] } { lappend macros $cell }
}
if { [llength $macros] != $expected } { finding "[llength $macros] macros found, $expected expected" }

set rows {}
foreach cell $macros {
  set cell_name [get_full_name $cell]
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if { $library_cell eq "" } {
    finding "macro $cell_name has no Liberty view"
    continue
  }
  set checked {}
  set launched {}
  foreach arcs [$library_cell timing_arc_sets] {
    if { [$arcs from] eq "NULL" } { continue }
    set role [$arcs role]
    set clock [port_name [$arcs from]]
    set other [port_name [$arcs to]]
    if { $role eq "setup" } { dict lappend checked $clock $other }
    if { $role eq "Reg Clk to Q" } { dict lappend launched $clock $other }
  }
  set clock_ports [get_lib_pins -quiet -of_objects $library_cell -filter "is_clock == 1"]
  if { [llength $clock_ports] == 0 } { finding "macro $cell_name has no clock pin in its Liberty view" }
  foreach port $clock_ports {
    set name [port_name $port]
    set inputs {}
    set outputs {}
    foreach other [lsort -unique [expr { [dict exists $checked $name] ? [dict get $checked $name] : {} }]] {
      lappend inputs {*}[get_pins -quiet -of_objects $cell -filter "name == $other"]
    }
    foreach other [lsort -unique [expr { [dict exists $launched $name] ? [dict get $launched $name] : {} }]] {
      lappend outputs {*}[get_pins -quiet -of_objects $cell -filter "name == $other"]
    }
    lappend rows [list $cell $name $inputs $outputs]
  }
}

# Worst setup and hold slack on each side, with the constraints' derates
# Output paths are counted up to register data pins only.
proc worst { delay args } {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if { [llength $paths] == 0 } { return {} }
  set path [lindex $paths 0]
  foreach other $paths {
    if { [get_property $other slack] < [get_property $path slack] } { set path $other }
  }
  return $path
}

# The worst setup and hold paths through one side of a clock pin, or none
# after a finding. A search frees the paths of the one before, so the setup
# path is read before the hold search.
proc side_slack { words far args } {
  set setup [worst max {*}$args]
  if { $setup eq "" } {
    finding "no setup path $words"
    return {}
  }
  set setup_slack [get_property $setup slack]
  set setup_name [get_full_name [get_property $setup $far]]
  set hold [worst min {*}$args]
  if { $hold eq "" } {
    finding "no hold path $words"
    return {}
  }
  set hold_slack [get_property $hold slack]
  set hold_name [get_full_name [get_property $hold $far]]
  if { $hold_slack < 0 } {
    set toward [expr { $far eq "startpoint" ? "from" : "to" }]
    finding "hold slack [format %.1f $hold_slack] $words, $toward $hold_name"
  }
  return [list $setup_slack $setup_name $hold_slack $hold_name]
}

set register_data [all_registers -data_pins]
set slack {}
foreach row $rows {
  lassign $row cell name inputs outputs
  set pin_name "[get_full_name $cell]/$name"
  # A write clock launches nothing, but every clock pin times some pin.
  if { [llength $inputs] + [llength $outputs] == 0 } { finding "$pin_name times no pin of its macro" }
  if { [llength $inputs] == 0 } {
    dict set slack $pin_name input {}
  } else {
    set result [side_slack "into the inputs of $pin_name" startpoint -to $inputs]
    if { $result ne "" } { dict set slack $pin_name input $result }
  }
  if { [llength $outputs] == 0 } {
    dict set slack $pin_name output {}
  } else {
    set result [side_slack "from the outputs of $pin_name into a register" endpoint -through $outputs -to $register_data]
    if { $result ne "" } { dict set slack $pin_name output $result }
  }
}

# Nominal late rising arrivals, as in the clock report
unset_timing_derate

set macro_pins {}
foreach row $rows {
  lassign $row cell name
  dict set macro_pins "[get_full_name $cell]/$name" 1
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if { ![dict exists $macro_pins $name] } { dict set register_pins $name $pin }
}

# Mean arrival at the register clock pins below a cell, with their count
proc registers_below { cell } {
  set sum 0.0
  set count 0
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat] {
    if { ![dict exists $::register_pins [get_full_name $pin]] } { continue }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } { return {} }
  return [list [expr { $sum / $count }] $count]
}

# The cell that drives the net of a pin, or none at a port
proc driver { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" || $net eq "NULL" } { return "" }
  set source [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { $source eq "" } { return "" }
  return [get_cells -of_objects [lindex $source 0]]
}

proc clock_input { cell } {
  foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if { [llength [get_property $input clocks]] } { return $input }
  }
  return ""
}

proc loads { cell } {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  return [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
}

set means {}
set lines {}
foreach row $rows {
  lassign $row cell name
  set pin_name "[get_full_name $cell]/$name"
  set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
  if { [llength [get_property $pin clocks]] == 0 } {
    finding "$pin_name is on no clock net"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]

  # Up the tree to the port, through each cell's clocked input
  set gate ""
  set above [driver $pin]
  for { set depth 0 } { $above ne "" && $depth < 40 } { incr depth } {
    if { [string match $root_pattern [get_full_name $above]] } { set gate $above }
    set input [clock_input $above]
    set above [expr { $input eq "" ? "" : [driver $input] }]
  }
  if { $gate eq "" } {
    finding "$pin_name is below no root clock gate ($root_pattern)"
    continue
  }
  set gate_name [get_full_name $gate]
  if { ![dict exists $means $gate_name] } { dict set means $gate_name [registers_below $gate] }
  set subtree [dict get $means $gate_name]
  if { $subtree eq "" } {
    finding "root clock gate $gate_name clocks no register"
    continue
  }

  # The macro buffer, and the tree buffer whose net it hangs on. Buffers
  # that drive the next one alone are repeaters or delay buffers and are
  # passed over.
  set buffer [driver $pin]
  set feed [expr { $buffer eq "" ? "" : [driver [clock_input $buffer]] }]
  set passed {}
  while { $feed ne "" && [get_property [get_lib_cells -of_objects $feed] is_buffer] && [loads $feed] == 1
          && [llength $passed] < 20 } {
    lappend passed [get_full_name $feed]
    set feed [driver [clock_input $feed]]
  }
  set repeater [join $passed ", "]
  if { $feed eq "" } {
    finding "$pin_name has no clock buffer on a tree net"
    continue
  }
  set beside [registers_below $feed]
  if { $beside eq "" } {
    finding "[get_full_name $feed], which feeds $pin_name, clocks no register"
    continue
  }
  if { ![dict exists $slack $pin_name input] || ![dict exists $slack $pin_name output] } { continue }
  lassign [dict get $slack $pin_name input] input_setup input_setup_from input_hold input_hold_from
  lassign [dict get $slack $pin_name output] output_setup output_setup_to output_hold output_hold_to
  lappend lines [list $pin_name $arrival [lindex $subtree 0] [lindex $beside 0] [lindex $beside 1] \
    $input_setup $output_setup $input_hold $output_hold \
    $gate_name [get_full_name $feed] $repeater \
    $input_setup_from $output_setup_to $input_hold_from $output_hold_to]
}

# Offsets against the plan
# An instance name is tried as itself before as a glob, because its brackets
# would read as a glob's character class.
proc matches { pattern name } {
  return [expr { $pattern eq $name || [string match $pattern $name] }]
}

set time_unit [sta::unit_scale_suffix time]
set planned {}
if { [llength $plan] } {
  if { $time_unit ne "1ps" } { fail "the plan is in ps, but the time unit is $time_unit" }
  set used {}
  foreach row $rows {
    lassign $row cell name
    set cell_name [get_full_name $cell]
    set found ""
    foreach entry $plan {
      if { [matches [lindex $entry 1] $cell_name] && [matches [lindex $entry 2] $name] } {
        set found $entry
        break
      }
    }
    if { $found eq "" } {
      finding "$plan_name plans no offset for $cell_name/$name"
      continue
    }
    dict set used [lindex $found 0] 1
    dict set planned $cell_name/$name [lrange $found 3 4]
  }
  foreach entry $plan {
    if { ![dict exists $used [lindex $entry 0]] } {
      finding "line [lindex $entry 0] of $plan_name matches no macro clock pin"
    }
  }
  foreach line $lines {
    lassign $line pin_name arrival subtree
    if { ![dict exists $planned $pin_name] } { continue }
    lassign [dict get $planned $pin_name] offset tolerance
    set actual [expr { $arrival - $subtree }]
    if { abs($actual - $offset) > $tolerance } {
      finding [format "%s has offset %+.1f, planned %+.1f within %.1f" $pin_name $actual $offset $tolerance]
    }
  }
}

# Report
proc number { value } {
  return [expr { $value eq "" ? "-" : [format %.1f $value] }]
}

set parasitics [expr { [info exists ::env(MRE_SPEF)] ? "parasitics [file tail $::env(MRE_SPEF)]" : "parasitics estimated from the placement" }]
puts "Macro clock pins at corner $corner, $parasitics (time unit $time_unit)"
puts "Arrivals are nominal late rising arrivals, slacks are setup and hold slacks with the constraints' derates."
puts "Subtree is the mean over the root gate's registers, net the mean over the registers below the tree buffer"
puts "that the macro buffer hangs on."
if { [llength $plan] } { puts "Offsets are held to the planned offsets and tolerances of $plan_name." }
puts ""
set heading [format "%-44s %44s %17s %17s" "" "" "setup slack" "hold slack"]
set columns [format "%-44s %8s %8s %8s %8s %8s %8s %8s %8s %8s" pin arrival subtree offset net registers \
  input output input output]
if { [llength $plan] } { append columns [format " %8s %9s" planned tolerance] }
puts $heading
puts $columns
foreach line [lsort -index 0 $lines] {
  lassign $line pin_name arrival subtree beside count input_setup output_setup input_hold output_hold
  set text [format "%-44s %8.1f %8.1f %+8.1f %8.1f %8d %8s %8s %8s %8s" $pin_name $arrival $subtree \
    [expr { $arrival - $subtree }] $beside $count [number $input_setup] [number $output_setup] \
    [number $input_hold] [number $output_hold]]
  if { [dict exists $planned $pin_name] } {
    append text [format " %+8.1f %9.1f" {*}[dict get $planned $pin_name]]
  } elseif { [llength $plan] } {
    append text [format " %8s %9s" - -]
  }
  puts $text
}
puts ""
puts "Tree and worst paths"
foreach line [lsort -index 0 $lines] {
  set pin_name [lindex $line 0]
  lassign [lrange $line 9 end] gate_name feed repeater input_setup_from output_setup_to input_hold_from output_hold_to
  set through [expr { $repeater eq "" ? "" : " through $repeater" }]
  puts "  $pin_name: below $gate_name, on the net of $feed$through"
  if { $input_setup_from ne "" } { puts "    worst input setup path from $input_setup_from, hold path from $input_hold_from" }
  if { $output_setup_to ne "" } { puts "    worst output setup path to $output_setup_to, hold path to $output_hold_to" }
}
if { [llength $lines] == 0 } { finding "no macro clock pin reported" }

puts ""
foreach message $failures {
  puts "macro_clock_slack: FAIL, $message"
}
if { [llength $failures] } {
  puts "macro_clock_slack: FAIL at corner $corner, [llength $failures] findings"
  exit 1
}
puts "macro_clock_slack: PASS at corner $corner, [llength $lines] macro clock pins of [llength $macros] macros"
