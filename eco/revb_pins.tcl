# Revision B: egress link 3 pins to the south edge, on the base routed database
foreach name { MRE_ECO_BASE_ODB MRE_ECO_OUT } {
  if { ![info exists ::env($name)] } { error "revb_pins: $name is not set" }
}
read_db $::env(MRE_ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
set core_left [expr { [$core_box xMin] / double($dbu) }]
set die_bottom [expr { [$die_box yMin] / double($dbu) }]
# Coordinates are given for a 150 um wide core, as in the floorplan's pin script.
set scale_x [expr { ([$core_box xMax] - [$core_box xMin]) / double($dbu) / 150.0 }]

# Ports in bus order: name, then bit
proc port_order { a b } {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if { $name_a ne $name_b } { return [string compare $name_a $name_b] }
  if { $bit_a eq "" } { set bit_a -1 }
  if { $bit_b eq "" } { set bit_b -1 }
  return [expr { $bit_a - $bit_b }]
}

proc ports_matching { pattern } {
  set names {}
  foreach bterm [$::block getBTerms] {
    if { [string match $pattern [$bterm getName]] } { lappend names [$bterm getName] }
  }
  if { ![llength $names] } { error "revb_pins: no port matches $pattern" }
  return [lsort -command port_order $names]
}

# Spreads ports evenly over a stretch of the south edge, given in plan x.
# Each pin loses its old shape and its net its wiring, which the route
# step lays again.
set moved {}
proc place_south { patterns from to } {
  set names {}
  foreach pattern $patterns { lappend names {*}[ports_matching $pattern] }
  set step [expr { ($to - $from) / double([llength $names]) }]
  set i 0
  foreach name $names {
    set x [expr { $::core_left + ($from + ($i + 0.5) * $step) * $::scale_x }]
    place_pin -pin_name $name -layer M5 -location [list $x $::die_bottom] -force_to_die_boundary
    set net [[$::block findBTerm $name] getNet]
    if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
    lappend ::moved [$net getName]
    incr i
  }
  puts [format "Pins: %d on the south edge from plan x %.1f to %.1f for %s" [llength $names] $from $to $patterns]
}

# South edge, quadrant 3 corner
# The quadrant's port buffers sit in the corner, east of the last scan pair
# (plan x 139.6 to 141.6). The data and valid pins take the stretch from that
# pair to the die's corner, right under their buffers, and the credits the
# stretch west of it. Data pins west of the pair drew their wires under the
# quadrant's clock trunk (y 9 to 11 um), whose registers then saw the clock
# up to 1.7 ps later.
place_south {eg3_data* eg3_valid} 142.4 151.8
place_south {eg3_credit*} 130.5 138.5

# No other pin may share a place with a moved one.
set places {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin]]
      if { [dict exists $places $key] } {
        error "revb_pins: [$bterm getName] and [dict get $places $key] share a pin place"
      }
      dict set places $key [$bterm getName]
    }
  }
}

set out $::env(MRE_ECO_OUT)
file mkdir $out
set stream [open $out/1_pins.nets.new w]
puts $stream [join $moved "\n"]
close $stream
write_db $out/1_pins.odb.new
write_def $out/1_pins.def.new
foreach name { 1_pins.nets 1_pins.odb 1_pins.def } { file rename -force $out/$name.new $out/$name }
puts "revb_pins: [llength $moved] pins moved"
