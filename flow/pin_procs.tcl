# Pin placement procedures, shared by the pin plans of every level

# Hooks are sourced inside a procedure; the procedures below share these.
global block dbu die_box core_box die_left die_bottom die_right die_top core_left core_bottom scale_x scale_y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set die_left [expr { [$die_box xMin] / double($dbu) }]
set die_bottom [expr { [$die_box yMin] / double($dbu) }]
set die_right [expr { [$die_box xMax] / double($dbu) }]
set die_top [expr { [$die_box yMax] / double($dbu) }]
set core_left [expr { [$core_box xMin] / double($dbu) }]
set core_bottom [expr { [$core_box yMin] / double($dbu) }]

# Ports in bus order: name, then bit
proc port_order { a b } {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if { $name_a ne $name_b } { return [string compare $name_a $name_b] }
  if { $bit_a eq "" } { set bit_a -1 }
  if { $bit_b eq "" } { set bit_b -1 }
  return [expr { $bit_a - $bit_b }]
}

proc ports_matching { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
  }
  if { ![llength $names] } { utl::error FLW 901 "no port matches $patterns" }
  return [lsort -unique -command port_order $names]
}

# Spreads ports evenly over a stretch of an edge, from the plan's first
# coordinate to its second.
proc place_on_edge { edge patterns from to } {
  global die_left die_right die_top die_bottom core_left core_bottom scale_x scale_y
  set names [ports_matching $patterns]
  set count [llength $names]
  set step [expr { ($to - $from) / double(max($count, 1)) }]
  set i 0
  foreach name $names {
    set plan [expr { $from + ($i + 0.5) * $step }]
    switch $edge {
      west  { set layer M4; set location [list $die_left [expr { $core_bottom + $plan * $scale_y }]] }
      east  { set layer M4; set location [list $die_right [expr { $core_bottom + $plan * $scale_y }]] }
      north { set layer M5; set location [list [expr { $core_left + $plan * $scale_x }] $die_top] }
      south { set layer M5; set location [list [expr { $core_left + $plan * $scale_x }] $die_bottom] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr i
  }
  puts "Pins: $count on the $edge edge for $patterns"
}

# Every port must have a place
proc check_every_port {} {
  foreach port [get_ports *] {
    set bterm [$::block findBTerm [get_full_name $port]]
    if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
      utl::error FLW 902 "port [get_full_name $port] has no pin"
    }
  }
}
