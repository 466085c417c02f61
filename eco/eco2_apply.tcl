# Release 1.1 patch on a signed-off layout: new cells, clock and scan
# hook-up, and placement in free sites with every existing cell held
foreach name { MRE_ECO2_IN_DEF MRE_ECO2_PATCH MRE_ECO2_START MRE_ECO2_OUT MRE_ECO2_SHIFT_PS MRE_ECO2_CHANGE_PCT } {
  if { ![info exists ::env($name)] } { error "eco2_apply: $name is not set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MRE_ROOT)/eco/eco2_procs.tcl
source $::env(MRE_ROOT)/flow/scan_procs.tcl
eco2_read_design $::env(MRE_ECO2_IN_DEF)
set out $::env(MRE_ECO2_OUT)
source $::env(MRE_ECO2_PATCH)

# Timing of the start, on its own extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(MRE_ROOT)/flow/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(MRE_ECO2_START)/mre_$corner.spef }
set_propagated_clock [all_clocks]
puts [eco2_slack_line "eco2_apply: start"]
# The worst hold slack of the start, over both corners, which the repair
# step holds every path of the patch to
set start_hold {}
foreach { setup hold } [eco2_slacks] { lappend start_hold $hold }
set start_hold [format %.3f [tcl::mathfunc::min {*}$start_hold]]

# Budget of changed cells: a share of the base's cells, fill left out
set base_cells 0
foreach inst [$block getInsts] {
  if { ![eco2_is_fill [$inst getMaster]] } { incr base_cells }
}
set budget [expr { int($base_cells * $::env(MRE_ECO2_CHANGE_PCT) / 100.0) }]
set new_count [expr { [llength $patch_registers] + [llength $patch_cells] }]
if { $new_count > $budget } { error "eco2_apply: the patch adds $new_count cells, over the budget of $budget" }

# Clock leaf nets
# The tree of a register's clock is followed up through buffers to the
# clock gate (or port) at its root, and down again through buffers. A leaf
# net is one whose clock pins are all registers'. The nets above them, with
# the strong drivers, feed the finer clock gates: a register there would
# see the clock some 120 ps before the STATUS registers, and its load
# would reach every register below those gates, 1.6 ps at SS in a trial.
# A leaf's sensitivity is the largest change of the nominal arrival at its
# sinks per fF of load, late and early, over both corners (in effect late
# at SS).
#
# The timer takes a net's set_load in place of its extracted wire, as one
# lumped load, so the sensitivity is the difference between 1 fF and 2 fF
# of such load, about the wire load that a leaf net has.
proc clock_root_net { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    lassign [driver_of $net] kind what
    if { $kind ne "cell" } { return $net }
    set master [[$what getInst] getMaster]
    if { ![is_buffer_or_inverter $master] } { return $net }
    set net [[single_input [$what getInst]] getNet]
  }
  error "eco2_apply: clock tree deeper than 64 above [$net getName]"
}

proc is_register { iterm } {
  return [expr { [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" }]
}

# Nets below a clock net through buffers, itself first, and with
# through_gates also through the finer clock gates
proc nets_below { net { through_gates 0 } } {
  set found {}
  set queue [list $net]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set master [[$iterm getInst] getMaster]
      if { ![is_buffer_or_inverter $master] && !($through_gates && [string match ICG* [$master getName]]) } { continue }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } { lappend queue [$output getNet] }
      }
    }
  }
  return $found
}

proc leaf_nets { root } {
  set leaves {}
  foreach net [nets_below $root] {
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      if { [is_register $iterm] } { incr registers } else { incr others }
    }
    if { $registers && !$others } { lappend leaves $net }
  }
  return $leaves
}

# Clock pins of cells other than buffers below a net, through the finer
# clock gates: registers, clock gates and macros
proc sink_pins { net } {
  set pins {}
  foreach below [nets_below $net 1] {
    foreach iterm [$below getITerms] {
      if { [$iterm isOutputSignal] || [is_buffer_or_inverter [[$iterm getInst] getMaster]] } { continue }
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc arrivals { pins } {
  set values {}
  foreach pin $pins {
    foreach property { arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall } {
      lappend values [get_property $pin $property]
    }
  }
  return $values
}

proc sensitivity { net } {
  set pins [sink_pins $net]
  set_load 1.0 [get_nets [$net getName]]
  set before [arrivals $pins]
  set_load 2.0 [get_nets [$net getName]]
  set after [arrivals $pins]
  set worst 0.0
  foreach old $before new $after { set worst [expr { max($worst, abs($new - $old)) }] }
  return $worst
}

# The probes leave their loads on the nets, so nothing is timed after them
# in this session.
unset_timing_derate
set clock_roots [dict create]
set leaf_info [dict create]
set sensitivities [dict create]
foreach register $patch_registers {
  lassign $register name master clock_like
  set like [eco2_inst $clock_like]
  if { $like eq "NULL" } { error "eco2_apply: clock_like register $clock_like of $name is not in the design" }
  set clock_net [[$like findITerm CLK] getNet]
  set root [clock_root_net $clock_net]
  dict set clock_roots $name $root
  if { [dict exists $leaf_info [$root getName]] } { continue }
  set leaves {}
  foreach leaf [leaf_nets $root] {
    set per_ff [sensitivity $leaf]
    lappend leaves [list $leaf $per_ff]
    dict set sensitivities [$leaf getName] $per_ff
    set driver [lindex [driver_of $leaf] 1]
    lassign [eco2_centre [$driver getInst]] x y
    puts [format "eco2_apply: leaf %s, driver %s at (%s, %s), %d clock pins below, %.3f ps/fF" [$leaf getName] \
      [[[$driver getInst] getMaster] getName] [eco2_um $x] [eco2_um $y] [llength [sink_pins $leaf]] $per_ff]
  }
  if { ![llength $leaves] } { error "eco2_apply: no leaf nets below [$root getName]" }
  dict set leaf_info [$root getName] $leaves
  puts "eco2_apply: clock root [$root getName] of $clock_like, [llength $leaves] leaf nets"
}

# Netlist edits
# Every net that an edit touches keeps the pins it had before, so that at
# the end a net that lost a pin loses its wiring and a net that gained one
# is routed again.
set original [dict create]
proc pin_names { net } {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
proc touch { net } {
  if { ![dict exists $::original [$net getName]] } { dict set ::original [$net getName] [pin_names $net] }
}
proc hook { iterm net } {
  if { [$iterm getNet] ne "NULL" } { unhook $iterm }
  touch $net
  $iterm connect $net
}
proc unhook { iterm } {
  touch [$iterm getNet]
  $iterm disconnect
}

set new_nets {}
proc patch_net { name } {
  set net [eco2_net $name]
  if { $net ne "NULL" } {
    if { [string match eco2_* $name] && [lsearch -exact $::new_nets $name] < 0 } {
      error "eco2_apply: new net $name is already in the design"
    }
    return $net
  }
  if { ![string match eco2_* $name] } { error "eco2_apply: net $name is not in the design" }
  lappend ::new_nets $name
  return [odb::dbNet_create $::block $name]
}

set new_insts {}
proc patch_inst { name master_name pins } {
  if { [eco2_inst $name] ne "NULL" } { error "eco2_apply: instance $name is already in the design" }
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } { error "eco2_apply: no master $master_name for $name" }
  set inst [odb::dbInst_create $::block $master $name]
  dict for { pin net_name } $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } { error "eco2_apply: $master_name has no pin $pin ($name)" }
    hook $iterm [patch_net $net_name]
  }
  lappend ::new_insts $inst
  return $inst
}

foreach name $patch_nets { patch_net $name }
set registers {}
foreach register $patch_registers {
  lassign $register name master clock_like pins
  lappend registers [patch_inst $name $master $pins]
}
set cells {}
foreach cell $patch_cells {
  lassign $cell name master pins
  lappend cells [patch_inst $name $master $pins]
}

foreach entry $patch_reconnect {
  lassign $entry inst_name pin from to
  set inst [eco2_inst $inst_name]
  if { $inst eq "NULL" } { error "eco2_apply: reconnected instance $inst_name is not in the design" }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { error "eco2_apply: $inst_name/$pin is not connected" }
  if { [$iterm getNet] ne [eco2_net $from] } {
    error "eco2_apply: $inst_name/$pin is on [[$iterm getNet] getName], not on $from"
  }
  hook $iterm [patch_net $to]
}

set removed {}
foreach entry $patch_removed {
  lassign $entry inst_name master_name
  set inst [eco2_inst $inst_name]
  if { $inst eq "NULL" } { error "eco2_apply: removed instance $inst_name is not in the design" }
  if { [[$inst getMaster] getName] ne $master_name } {
    error "eco2_apply: $inst_name is a [[$inst getMaster] getName], not a $master_name"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } { unhook $iterm }
  }
  lappend removed [list [$inst getName] $master_name]
  odb::dbInst_destroy $inst
}

# Nets left without pins go; a net left with loads and no driver is a fault
# of the patch.
proc changes { } {
  set ::gained [dict create]
  set ::lost [dict create]
  dict for { name pins } $::original {
    set net [$::block findNet $name]
    set now [expr { $net eq "NULL" ? {} : [pin_names $net] }]
    foreach pin $now { if { [lsearch -exact $pins $pin] < 0 } { dict set ::gained $name 1 } }
    foreach pin $pins { if { [lsearch -exact $now $pin] < 0 } { dict set ::lost $name 1 } }
  }
}
changes
set dropped_nets {}
foreach name [dict keys $lost] {
  set net [$block findNet $name]
  if { $net eq "NULL" } { continue }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] { if { [$iterm isOutputSignal] } { incr drivers } else { incr loads } }
  incr drivers [llength [$net getBTerms]]
  if { $drivers + $loads == 0 } {
    lappend dropped_nets $name
    odb::dbNet_destroy $net
  } elseif { $loads && !$drivers } {
    error "eco2_apply: net $name has loads and no driver after the patch"
  }
}
foreach name $new_nets {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] { if { [$iterm isOutputSignal] } { incr drivers } }
  if { $drivers != 1 } { error "eco2_apply: new net $name has $drivers drivers" }
}

# Placement targets
# A cell is drawn to the nearest pin of each base net it joins and to the
# other pins of each new net, over a few rounds, so that chains of new
# cells settle between their anchors.
set targets [dict create]
proc known_point { inst } {
  if { [dict exists $::targets [$inst getName]] } { return [dict get $::targets [$inst getName]] }
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } { return {} }
  return [eco2_centre $inst]
}
proc pull_points { inst } {
  set here [known_point $inst]
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } { continue }
    set others {}
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst } { continue }
      set point [known_point [$other getInst]]
      if { [llength $point] } { lappend others $point }
    }
    if { ![llength $others] } { continue }
    if { ![string match eco2_* [$net getName]] && [llength $here] } {
      # Base net: its nearest pin
      lassign $here x y
      set best {}
      foreach point $others {
        set distance [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
        if { $best eq "" || $distance < [lindex $best 0] } { set best [list $distance $point] }
      }
      lappend points [lindex $best 1]
    } else {
      lappend points {*}$others
    }
  }
  return $points
}
proc settle { insts rounds } {
  for { set round 0 } { $round < $rounds } { incr round } {
    foreach inst $insts {
      set points [pull_points $inst]
      if { ![llength $points] } { continue }
      set sx 0
      set sy 0
      foreach point $points { incr sx [lindex $point 0]; incr sy [lindex $point 1] }
      dict set ::targets [$inst getName] [list [expr { $sx / [llength $points] }] [expr { $sy / [llength $points] }]]
    }
  }
  foreach inst $insts {
    if { ![dict exists $::targets [$inst getName]] } { error "eco2_apply: [$inst getName] has no placed neighbour" }
  }
}
settle $new_insts 6

eco2_index_rows
set fill_removed 0
proc place_at { inst x y } {
  set width [[$inst getMaster] getWidth]
  foreach reach [list [expr { 10 * $::dbu }] [expr { 40 * $::dbu }]] {
    set spot [eco2_find_spot $x $y $width $reach [eco2_top_level [$inst getMaster]]]
    if { [llength $spot] } { break }
  }
  if { ![llength $spot] } { error "eco2_apply: no free site within 40 um of ([eco2_um $x], [eco2_um $y]) for [$inst getName]" }
  incr ::fill_removed [eco2_take_spot $inst $spot]
  dict unset ::targets [$inst getName]
}

# Registers: clock leaf and place
# For each leaf net within 100 um of a register's data target, the free
# sites nearest to its wiring on M2 and M3 (the stubs down to its sinks)
# are tried. The load that the register would add is its clock pin and a
# branch from that pin to the nearest piece of the net's wiring, with 0.5 um
# more for the way up to the wiring's layer, at the kit's largest wire
# capacitance, 0.19 fF/um. The register takes the site nearest to its data
# target among those whose estimated shift, with the loads of the registers
# placed before it, stays within the budget.
set wire_cap 0.19
set data_reach [expr { 100 * $dbu }]
set added_load [dict create]
proc added { net } {
  if { [dict exists $::added_load [$net getName]] } { return [dict get $::added_load [$net getName]] }
  return 0.0
}

# Leaf nets on the way from a net up to its root, itself first
proc leaves_above { net } {
  set found {}
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [dict exists $::sensitivities [$net getName]] } { lappend found [$net getName] }
    lassign [driver_of $net] kind what
    if { $kind ne "cell" || ![is_buffer_or_inverter [[$what getInst] getMaster]] } { return $found }
    set net [[single_input [$what getInst]] getNet]
  }
  return $found
}

# Estimated shift at the sinks of every loaded leaf that a new load on net
# would reach: loads add up along the way from the root, since a leaf may
# hang below another.
proc worst_shift { net load } {
  set loads $::added_load
  dict set loads [$net getName] $load
  set worst 0.0
  dict for { name value } $loads {
    set above [leaves_above [$::block findNet $name]]
    if { [lsearch -exact $above [$net getName]] < 0 && [lsearch -exact [leaves_above $net] $name] < 0 } { continue }
    set total 0.0
    foreach leaf $above {
      if { [dict exists $loads $leaf] } {
        set total [expr { $total + [dict get $::sensitivities $leaf] * [dict get $loads $leaf] }]
      }
    }
    set worst [expr { max($worst, $total) }]
  }
  return $worst
}
set clock_report {}

# Pin capacitance at SS, where the shift is largest. The kit's clock pins
# are smaller at SS than at FF, and the timer names no corner here, so the
# smaller value is taken.
proc pin_cap { master pin } {
  set caps [lmap lib_pin [get_lib_pins */$master/$pin] { get_property $lib_pin capacitance }]
  if { ![llength $caps] } { error "eco2_apply: no capacitance for $master/$pin" }
  return [tcl::mathfunc::min {*}$caps]
}

# Sinks other than buffers, nearest to a point first, as distance, x, y
proc sinks_by_distance { net x y } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [is_buffer_or_inverter [[$iterm getInst] getMaster]] } { continue }
    lassign [eco2_centre [$iterm getInst]] px py
    lappend found [list [expr { abs($px - $x) + abs($py - $y) }] $px $py]
  }
  return [lsort -integer -index 0 $found]
}

# Wiring of a net as boxes with their routing level
proc wire_boxes { net } {
  if { [dict exists $::wire_cache [$net getName]] } { return [dict get $::wire_cache [$net getName]] }
  set boxes {}
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  if { [$net getWire] ne "NULL" } {
    $walk begin [$net getWire]
    while { [$walk next $shape] } {
      set layer [expr { [$shape isVia] ? [[$shape getTechVia] getBottomLayer] : [$shape getTechLayer] }]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$layer getRoutingLevel]]
    }
  }
  dict set ::wire_cache [$net getName] $boxes
  return $boxes
}
set wire_cache [dict create]

# Centre of a pin of a cell placed at x, y in a row of the given orientation
proc pin_centre { master pin x y orient } {
  set box [[lindex [[$master findMTerm $pin] getMPins] 0] getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $orient eq "MX" } { set py [expr { [$master getHeight] - $py }] }
  return [list [expr { $x + $px }] [expr { $y + $py }]]
}

# Distance from a point to the nearest box of a net's wiring
proc wire_distance { net x y } {
  set best {}
  foreach box [wire_boxes $net] {
    lassign $box x0 y0 x1 y1
    set distance [expr { max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1) }]
    if { $best eq "" || $distance < $best } { set best $distance }
  }
  return $best
}

foreach inst $registers {
  set name [$inst getName]
  lassign [dict get $targets $name] tx ty
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set clock_pin_cap [pin_cap [[$inst getMaster] getName] CLK]
  set root [dict get $clock_roots $name]
  set choice {}
  foreach entry [dict get $leaf_info [$root getName]] {
    lassign $entry leaf per_ff
    set sinks [sinks_by_distance $leaf $tx $ty]
    if { ![llength $sinks] || [lindex $sinks 0 0] > $data_reach } { continue }
    set tried [dict create]
    foreach box [wire_boxes $leaf] {
      lassign $box x0 y0 x1 y1 level
      if { $level > 3 } { continue }
      set spot [eco2_find_spot [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] $width [expr { 3 * $dbu }] \
        [eco2_top_level [$inst getMaster]]]
      if { ![llength $spot] || [dict exists $tried $spot] } { continue }
      dict set tried $spot 1
      lassign $spot x y orient
      lassign [pin_centre [$inst getMaster] CLK $x $y $orient] px py
      set wire [expr { [wire_distance $leaf $px $py] / double($dbu) + 0.5 }]
      set load [expr { [added $leaf] + $clock_pin_cap + $wire * $wire_cap }]
      set shift [worst_shift $leaf $load]
      if { $shift > $::env(MRE_ECO2_SHIFT_PS) } { continue }
      set cost [expr { abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty) }]
      if { $choice eq "" || $cost < [lindex $choice 0] } {
        set choice [list $cost $leaf $spot $wire $load $shift $per_ff]
      }
    }
  }
  if { $choice eq "" } {
    error "eco2_apply: no leaf net below [$root getName] within [eco2_um $data_reach] um takes $name within $::env(MRE_ECO2_SHIFT_PS) ps"
  }
  lassign $choice cost leaf spot wire load shift per_ff
  incr fill_removed [eco2_take_spot $inst $spot]
  dict unset targets $name
  dict set added_load [$leaf getName] $load
  hook [$inst findITerm CLK] $leaf
  set driver [[lindex [driver_of $leaf] 1] getInst]
  set line [format "%s on %s (driver %s %s), %.1f um of wire, %.2f fF on the net in all, %.3f ps/fF, estimated shift %.3f ps, %.1f um from its data target" \
    $name [$leaf getName] [$driver getName] [[$driver getMaster] getName] $wire $load $per_ff $shift [expr { $cost / double($dbu) }]]
  lappend clock_report $line
  puts "eco2_apply: clock $line"
}

# Scan
# The new flops go into the chain between two consecutive core flops near
# them, in the order of a short path from the first of the two. The net
# into the second flop's SI, which may run through hold buffers, feeds the
# first new flop, and the last new flop's QN feeds the second flop.
set sum_x 0
set sum_y 0
foreach inst $registers {
  lassign [eco2_centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set cx [expr { $sum_x / [llength $registers] }]
set cy [expr { $sum_y / [llength $registers] }]

proc scan_source { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    lassign [driver_of $net] kind what
    if { $kind ne "cell" } { return {} }
    set master [[$what getInst] getMaster]
    if { [[$what getMTerm] getName] eq "QN" } { return [$what getInst] }
    if { ![regexp {^(BUF|HB)} [$master getName]] } { return {} }
    set net [[single_input [$what getInst]] getNet]
  }
  return {}
}

set pairs {}
foreach chain $scan_chains {
  lassign $chain index chain_cells
  for { set k 0 } { $k + 1 < [llength $chain_cells] } { incr k } {
    lassign [lindex $chain_cells $k] first_name first_kind first_clock
    lassign [lindex $chain_cells [expr { $k + 1 }]] second_name second_kind second_clock
    if { $first_kind ne "flop" || $second_kind ne "flop" || $first_clock ne "clk" || $second_clock ne "clk" } { continue }
    set first [eco2_inst $first_name]
    set second [eco2_inst $second_name]
    if { $first eq "NULL" || $second eq "NULL" } { error "eco2_apply: chain $index names $first_name or $second_name, not in the design" }
    lassign [eco2_centre $first] x1 y1
    lassign [eco2_centre $second] x2 y2
    set cost [expr { abs($x1 - $cx) + abs($y1 - $cy) + abs($x2 - $cx) + abs($y2 - $cy) }]
    lappend pairs [list $cost $index $first $second]
  }
}
if { ![llength $pairs] } { error "eco2_apply: no pair of core flops in the scan chains" }

# A pair whose link runs through anything but buffers (a lockup latch, or a
# cell that the trace does not know) is passed over for the next nearest.
set best {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair cost chain_index first second
  set scan_net [[$second findITerm SI] getNet]
  if { [scan_source $scan_net] eq $first } {
    set best $pair
    break
  }
  puts "eco2_apply: passed over [$first getName] to [$second getName], whose link is not a plain buffered one"
}
if { $best eq "" } { error "eco2_apply: no pair of core flops whose scan link the chain description explains" }

set order {}
set left $registers
lassign [eco2_centre $first] x y
while { [llength $left] } {
  set nearest {}
  foreach inst $left {
    lassign [eco2_centre $inst] px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $nearest eq "" || $distance < [lindex $nearest 0] } { set nearest [list $distance $inst] }
  }
  set inst [lindex $nearest 1]
  lappend order $inst
  set left [lsearch -all -inline -not -exact $left $inst]
  lassign [eco2_centre $inst] x y
}
set previous $scan_net
foreach inst $order {
  hook [$inst findITerm SI] $previous
  set previous [[$inst findITerm QN] getNet]
}
hook [$second findITerm SI] $previous
set insertion [list [join [list chain $chain_index [$first getName] [$second getName]] "\t"]]
foreach inst $order { lappend insertion [join [list flop [$inst getName] clk] "\t"] }
puts "eco2_apply: scan chain $chain_index, [llength $order] flops between [$first getName] and [$second getName]:\
  [join [lmap inst $order { $inst getName }] {, }]"

# Scan enable: the nearest net of the scan_en buffer tree that already
# feeds scan flops' SE pins. The tree has pairs of inverters in it, so only
# nets of even inversion count.
set scan_en_nets {}
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while { [llength $queue] } {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  set feeds_se 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set master [[$iterm getInst] getMaster]
    if { [is_buffer_or_inverter $master] } {
      set flip [string match INV* [$master getName]]
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [list [$output getNet] [expr { $inverted ^ $flip }]]
        }
      }
    } elseif { [string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SE" } {
      set feeds_se 1
    }
  }
  if { $feeds_se && !$inverted && [$net getSigType] eq "SIGNAL" } { lappend scan_en_nets $net }
}
if { ![llength $scan_en_nets] } { error "eco2_apply: no scan_en net feeds scan flops" }
foreach inst $registers {
  lassign [eco2_centre $inst] x y
  set nearest {}
  foreach net $scan_en_nets {
    foreach iterm [$net getITerms] {
      if { [string match eco2_* [[$iterm getInst] getName]] } { continue }
      lassign [eco2_centre [$iterm getInst]] px py
      set distance [expr { abs($px - $x) + abs($py - $y) }]
      if { $nearest eq "" || $distance < [lindex $nearest 0] } { set nearest [list $distance $net] }
    }
  }
  hook [$inst findITerm SE] [lindex $nearest 1]
  puts "eco2_apply: [$inst getName]/SE on [[lindex $nearest 1] getName], [eco2_um [lindex $nearest 0]] um from its nearest pin"
}

# Logic cells, widest first, once the registers hold their places
settle $cells 4
foreach inst [lsort -command { apply { { a b } { expr { [[$b getMaster] getWidth] - [[$a getMaster] getWidth] } } } } $cells] {
  lassign [dict get $targets [$inst getName]] x y
  place_at $inst $x $y
}

# Tapped nets
# A net of the 1.0 layout that gains loads of the patch, and loses none,
# keeps its wiring and gets branches to the new pins, as the clock leaves
# do. Many of them are short: a weak driver (a register's QN, a small gate)
# beside a repair buffer that carries the signal on. New loads tens of um
# away would put that wire on the driver and break the 160 ps transition
# limit at its sinks, and routing such a net anew made it slower. So where
# a new pin lies more than iso_reach from the net's wiring, a buffer beside
# the point of the wiring nearest to the new pins takes every new load of
# the net, and the net itself gains only the buffer's input and a branch of
# a few um. The buffer's own net is new, and the repair step may buffer it.
set iso_reach [expr { 10 * $dbu }]
set iso_master BUFx4_ASAP7_75t_R
set iso_report {}
changes
foreach name [lsort [dict keys $gained]] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [dict exists $lost $name] || [string match eco2_* $name] } { continue }
  if { [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } { continue }
  set before [dict get $original $name]
  set new_pins {}
  set far 0
  foreach iterm [$net getITerms] {
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if { [lsearch -exact $before $pin] >= 0 } { continue }
    lassign [$iterm getAvgXY] found px py
    if { !$found } { lassign [eco2_centre [$iterm getInst]] px py }
    lappend new_pins [list $iterm $px $py]
    if { [wire_distance $net $px $py] > $iso_reach } { set far 1 }
  }
  if { !$far } { continue }
  # The point of the wiring nearest to the new pins' centre
  set cx 0
  set cy 0
  foreach entry $new_pins { incr cx [lindex $entry 1]; incr cy [lindex $entry 2] }
  set cx [expr { $cx / [llength $new_pins] }]
  set cy [expr { $cy / [llength $new_pins] }]
  set best {}
  foreach box [wire_boxes $net] {
    lassign $box x0 y0 x1 y1
    set px [expr { min(max($cx, $x0), $x1) }]
    set py [expr { min(max($cy, $y0), $y1) }]
    set distance [expr { abs($px - $cx) + abs($py - $cy) }]
    if { $best eq "" || $distance < [lindex $best 0] } { set best [list $distance $px $py] }
  }
  lassign $best distance px py
  set index [llength $iso_report]
  set iso_net [patch_net eco2_iso_${index}_y]
  foreach entry $new_pins { hook [lindex $entry 0] $iso_net }
  set inst [patch_inst eco2_iso_$index $iso_master [dict create A $name Y eco2_iso_${index}_y]]
  place_at $inst $px $py
  lassign [eco2_centre $inst] bx by
  set line [format "eco2_iso_%d on %s at (%.1f, %.1f), %.1f um from the wiring, for %d new pins %.1f um from it" \
    $index $name [eco2_um $bx] [eco2_um $by] [eco2_um [wire_distance $net $bx $by]] [llength $new_pins] [eco2_um $distance]]
  lappend iso_report $line
  puts "eco2_apply: $line"
}
if { [llength $new_insts] > $budget } {
  error "eco2_apply: the patch and its isolation buffers add [llength $new_insts] cells, over the budget of $budget"
}

# Legality, with every existing cell locked
set shifted [eco2_legalize $new_insts]
set moved_base [lsearch -all -inline -not -glob $shifted eco2_*]
if { [llength $moved_base] } { error "eco2_apply: the legalizer moved base cells: [lrange $moved_base 0 9]" }
if { [llength $shifted] } { puts "eco2_apply: the legalizer moved new cells: $shifted" }
eco2_global_connect
check_placement -verbose

# Wiring
# A data net that lost a pin loses its wiring and is routed anew, under the
# route step's spacing rule that keeps new wires off the clock wires, since
# a wire may still touch the pin that left it. Clock leaf nets and data nets
# of the 1.0 layout that only gained pins keep their wiring and get
# branches.
changes
set route [dict create]
set clocks {}
set branches {}
foreach name [concat [dict keys $gained] [dict keys $lost]] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [dict exists $route $name] } { continue }
  dict set route $name 1
  if { [$net getSigType] eq "CLOCK" } {
    if { [dict exists $lost $name] } { error "eco2_apply: clock net $name lost a pin" }
    lappend clocks $name
    lappend branches $name
  } elseif { [$net getWire] ne "NULL" } {
    if { [dict exists $lost $name] } {
      odb::dbWire_destroy [$net getWire]
    } else {
      lappend branches $name
    }
  }
}

# Results
set changes {}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lappend changes [join [list added [$inst getName] [[$inst getMaster] getName] [eco2_um $x] [eco2_um $y] [$inst getOrient]] "\t"]
}
foreach entry $removed { lappend changes [join [list removed {*}$entry] "\t"] }
lappend changes [join [list fill_removed $fill_removed] "\t"]
file mkdir $out
eco2_write_lines $out/2_apply.cells.new $changes
eco2_write_lines $out/2_apply.nets.new [dict keys $route]
eco2_write_lines $out/2_apply.clocks.new $clocks
eco2_write_lines $out/2_apply.branches.new $branches
eco2_write_lines $out/2_apply.iso.txt.new $iso_report
eco2_write_lines $out/2_apply.hold.new [list $start_hold]
eco2_write_lines $out/2_apply.chain.new $insertion
eco2_write_lines $out/2_apply.clock.txt.new $clock_report
write_def $out/2_apply.def.new
foreach name { 2_apply.cells 2_apply.nets 2_apply.clocks 2_apply.branches 2_apply.iso.txt 2_apply.hold 2_apply.chain 2_apply.clock.txt 2_apply.def } {
  file rename -force $out/$name.new $out/$name
}
puts "eco2_apply: [llength $new_insts] cells added ([llength $registers] registers), 0 moved, 0 resized,\
  [llength $removed] removed, [llength $dropped_nets] nets removed, $fill_removed fill cells taken out;\
  [dict size $route] nets to route, [llength $clocks] of them clock nets and [expr { [llength $branches] - [llength $clocks] }]\
  data nets that keep their wiring; [llength $iso_report] isolation buffers; budget $budget cells"
