# Macro clock pins on the register tree, then timing repair against the tree

global macro_clock_pins
set block [ord::get_db_block]

# Leaf nets of a tree: nets below the given one through tree buffers that
# drive something other than another tree buffer
proc tree_leaves { net } {
  set leaves {}
  set todo [list $net]
  while { [llength $todo] } {
    set todo [lassign $todo current]
    set ends 0
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [regexp {^BUF} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } { lappend todo [$output getNet] }
        }
      } else {
        incr ends
      }
    }
    if { $ends } { lappend leaves $current }
  }
  return $leaves
}

# Net at the input of a net's driver, or the net itself at the root
proc feeding_net { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } { return $net }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } { return [$input getNet] }
    }
  }
  return $net
}

# The buffer that insert_buffer made, whose name gets a number appended
proc driver_name { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [[$iterm getInst] getName] }
  }
  error "no driver on [$net getName]"
}

proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set box [[$iterm getInst] getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return {}
}

# A macro clock pin loads its net like 50 registers, so each gets a buffer
# of its own beside the macro. The buffer hangs on the net one level above
# the leaf nearest the pin, which keeps the macro's clock with the registers
# around it.
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round(($::env(MRE_MACRO_HALO) + 0.5) * $dbu) }]
foreach pair $macro_clock_pins {
  set net [lindex $pair 1]
  if { ![info exists leaves($net)] } { set leaves($net) [tree_leaves $net] }
}
set count 0
foreach pair $macro_clock_pins {
  lassign $pair iterm net
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best $net
  set best_distance -1
  foreach leaf $leaves($net) {
    set location [driver_location $leaf]
    if { ![llength $location] } { continue }
    set distance [expr { abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [feeding_net $best]
  $iterm connect $feed

  set box [$inst getBBox]
  set x [expr { $pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $halo : [$box xMax] + $halo }]
  set name "clkbuf_macro_$count"
  insert_buffer -buffer_cell $::env(MRE_MACRO_CLOCK_BUFFER) -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
    -location [list [expr { $x / double($dbu) }] [expr { $pin_y / double($dbu) }]] -buffer_name $name -net_name "clknet_macro_$count"
  puts [format "Clock tree: %s/%s buffered from %s, beside leaf %s %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
    [$feed getName] [$best getName] [expr { max($best_distance, 0) / double($dbu) }]]
  set source [driver_location $feed]
  if { [llength $source] } {
    set reach [expr { (abs([lindex $source 0] - $x) + abs([lindex $source 1] - $pin_y)) / double($dbu) }]
    if { $reach > $::env(MRE_MACRO_CLOCK_REACH) } {
      lappend repeats [list [driver_name [$iterm getNet]] [expr { ([lindex $source 0] + $x) / 2.0 / $dbu }] [expr { ([lindex $source 1] + $pin_y) / 2.0 / $dbu }] $reach]
    }
  }
  incr count
}

# A macro buffer far from the driver of its net sees a slow edge at the end
# of the long wire: 90 um from a BUFx12 gave 93 ps at SS, over the clock
# transition limit. Those wires get a repeater halfway.
set count 0
foreach repeat [expr { [info exists repeats] ? $repeats : {} }] {
  lassign $repeat name x y reach
  insert_buffer -buffer_cell $::env(MRE_MACRO_CLOCK_REPEATER) -load_pins [get_pins $name/A] -location [list $x $y] \
    -buffer_name "clkbuf_macro_repeat_$count" -net_name "clknet_macro_repeat_$count"
  puts [format "Clock tree: %s fed through clkbuf_macro_repeat_%d, %.1f um from its net's driver" $name $count $reach]
  incr count
}

# Port budgets count from the mean clock arrival at the registers, which
# needs the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(MRE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
