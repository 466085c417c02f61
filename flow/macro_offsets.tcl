# Macro clock offsets to plan
# Each macro clock pin is moved toward its planned offset from the mean
# arrival of its root gate's registers (MRE_MACRO_OFFSETS): up the tree where
# it is too late, then later by delay buffers where it is too early.

global macro_plan macro_subtrees register_clock_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plan: instance, clock pin, offset and tolerance in ps, tab-separated
set macro_plan {}
set stream [open $::env(MRE_MACRO_OFFSETS)]
while { [gets $stream text] >= 0 } {
  if { [string trim $text] eq "" || [string index [string trim $text] 0] eq "#" } { continue }
  set fields [lmap field [split $text \t] { string trim $field }]
  if { [llength $fields] != 4 } { error "macro offsets: line not read: $text" }
  lappend macro_plan $fields
}
close $stream

proc planned_offset { instance pin } {
  foreach row $::macro_plan {
    lassign $row pattern clock offset tolerance
    if { ($pattern eq $instance || [string match $pattern $instance])
         && ($clock eq $pin || [string match $clock $pin]) } {
      return [list $offset $tolerance]
    }
  }
  return {}
}

proc driving_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { return $iterm }
  }
  return ""
}

# Root clock gate above a net, through the tree's buffers
proc root_gate { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [driving_iterm $net]
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    if { [string match $::env(MRE_ROOT_GATES) [$inst getName]] } { return $inst }
    set input [input_iterm $inst]
    if { $input eq "" } { return "" }
    set net [$input getNet]
  }
  return ""
}

# Mean late arrival at the register clock pins below a root gate, in ps
proc subtree_mean { gate } {
  set sum 0.0
  set count 0
  set output [get_pins -of_objects [get_cells [$gate getName]] -filter "direction == output"]
  foreach pin [get_fanout -from $output -flat] {
    if { ![dict exists $::register_clock_pins [get_full_name $pin]] } { continue }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } { error "macro offsets: root gate [$gate getName] clocks no register" }
  return [expr { $sum / $count }]
}

# Macro clock pins with a plan, each with its macro buffer
proc planned_pins { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if { ![regexp $::env(MRE_MACRO_CLOCK_PINS) $name] || [$iterm getNet] eq "NULL" } { continue }
      set plan [planned_offset [string map {\\ ""} [$inst getName]] $name]
      if { ![llength $plan] } { error "macro offsets: no plan for [$inst getName]/$name" }
      set buffer [[driving_iterm [$iterm getNet]] getInst]
      lappend found [list "[$inst getName]/$name" $buffer {*}$plan]
    }
  }
  return $found
}

proc offset_of { pin_name buffer } {
  set gate [root_gate [[input_iterm $buffer] getNet]]
  if { $gate eq "" } { error "macro offsets: $pin_name is below no root gate" }
  set gate_name [$gate getName]
  if { ![dict exists $::macro_subtrees $gate_name] } { dict set ::macro_subtrees $gate_name [subtree_mean $gate] }
  return [expr { [get_property [get_pins $pin_name] arrival_max_rise] - [dict get $::macro_subtrees $gate_name] }]
}

# The cell that hangs a macro buffer on the tree: the buffer itself, or the
# first of the repeaters and delay buffers that feed it alone
proc hanging_cell { buffer } {
  set cell $buffer
  for { set depth 0 } { $depth < 20 } { incr depth } {
    set net [[input_iterm $cell] getNet]
    set driver [driving_iterm $net]
    if { $driver eq "" || ![string match clkbuf_macro* [[$driver getInst] getName]] } { break }
    set loads 0
    foreach iterm [$net getITerms] { if { [$iterm isInputSignal] } { incr loads } }
    if { $loads != 1 } { break }
    set cell [$driver getInst]
  }
  return $cell
}

proc measure { } {
  set ::macro_subtrees {}
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(MRE_FLOW_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
set macro_pins {}
foreach entry [planned_pins] { dict set macro_pins [lindex $entry 0] 1 }
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if { ![dict exists $macro_pins $name] } { dict set register_clock_pins $name 1 }
}
measure

# Is a net the root gate's output or the trunk that its first buffer drives?
proc trunk_net { net } {
  set driver [driving_iterm $net]
  if { $driver eq "" } { return 1 }
  set inst [$driver getInst]
  if { [string match $::env(MRE_ROOT_GATES) [$inst getName]] } { return 1 }
  set input [input_iterm $inst]
  if { $input eq "" } { return 1 }
  set above [driving_iterm [$input getNet]]
  return [expr { $above ne "" && [string match $::env(MRE_ROOT_GATES) [[$above getInst] getName]] }]
}

# Too late: the macro buffer moves one tree level up. It never moves onto
# the trunk below a root gate: the wire of a repeater there slowed the
# resolver's trunk to 90 ps at SS, over the clock transition limit (Run 24).
set moves 0
for { set round 0 } { $round < 4 } { incr round } {
  set moved 0
  foreach entry [planned_pins] {
    lassign $entry pin_name buffer offset tolerance
    if { [offset_of $pin_name $buffer] <= $offset + $tolerance / 2.0 } { continue }
    set input [input_iterm [hanging_cell $buffer]]
    set driver [driving_iterm [$input getNet]]
    if { $driver eq "" || [string match $::env(MRE_ROOT_GATES) [[$driver getInst] getName]] } { continue }
    set above [input_iterm [$driver getInst]]
    if { $above eq "" || [trunk_net [$above getNet]] } { continue }
    $input disconnect
    $input connect [$above getNet]
    incr moved
    incr moves
  }
  if { $moved == 0 } { break }
  measure
}

# Too early: a delay buffer goes in ahead of the macro buffer, one a round.
set count 0
for { set round 0 } { $round < 8 } { incr round } {
  set added 0
  foreach entry [planned_pins] {
    lassign $entry pin_name buffer offset tolerance
    if { [offset_of $pin_name $buffer] >= $offset - $tolerance / 2.0 } { continue }
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell $::env(MRE_MACRO_CLOCK_DELAY) -load_pins [get_pins [$buffer getName]/A] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name "clkbuf_macro_delay_$count" -net_name "clknet_macro_delay_$count"
    incr count
    incr added
  }
  if { $added == 0 } { break }
  measure
}

foreach entry [planned_pins] {
  lassign $entry pin_name buffer offset tolerance
  puts [format "Clock tree: %s at %+.1f ps, planned %+.1f within %.1f" $pin_name [offset_of $pin_name $buffer] \
    $offset $tolerance]
}
puts "Clock tree: $moves macro clock buffers moved up, $count delay buffers"
detailed_placement
