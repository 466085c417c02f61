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
