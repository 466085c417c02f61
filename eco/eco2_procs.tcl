# Procedures shared by the release 1.1 placement ECO scripts

# Design as the flow leaves it: kit views, then a DEF
proc eco2_read_design { def } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $def
  set ::block [ord::get_db_block]
  set ::db [ord::get_db]
  set ::dbu [$::block getDbUnitsPerMicron]
}

# Names as the database keeps them have escaped brackets; patches may give
# them either way.
proc eco2_inst { name } {
  foreach form [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]] {
    set inst [$::block findInst $form]
    if { $inst ne "NULL" } { return $inst }
  }
  return NULL
}

proc eco2_net { name } {
  foreach form [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]] {
    set net [$::block findNet $form]
    if { $net ne "NULL" } { return $net }
  }
  return NULL
}

proc eco2_is_fill { master } {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc eco2_um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

proc eco2_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Supply connections by the base grid script's rules. A DEF carries no
# global connection rules, so they are read from flow/pdn.tcl.
proc eco2_global_connect { } {
  set grid_script [open $::env(MRE_ROOT)/flow/pdn.tcl]
  set rules 0
  foreach line [split [read $grid_script] "\n"] {
    if { [regexp {^add_global_connection } $line] } {
      eval $line
      incr rules
    }
  }
  close $grid_script
  if { $rules == 0 } { error "eco2: no add_global_connection in flow/pdn.tcl" }
  global_connect
}

# Highest routing layer that a cell's pins or obstructions use
proc eco2_top_level { master } {
  set top 1
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getRoutingLevel] > $top } { set top [$layer getRoutingLevel] }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getRoutingLevel] > $top } { set top [$layer getRoutingLevel] }
  }
  return $top
}

# Row occupancy
# Every row segment, and per row the spans of the cells in it. Fill and
# decap spans may be taken; everything else, taps included, is hard. Clock
# wiring on M1 and M2 is indexed too, as spans of kind level1 and level2: a
# clock wire can't make way, so a cell may not go under clock wiring on a
# layer that its own pins use.
proc eco2_index_rows { } {
  global eco2_rows eco2_spans eco2_row_heights
  array unset eco2_spans
  set eco2_rows {}
  set eco2_row_heights [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lappend eco2_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] [$site getHeight]]
    dict set eco2_row_heights [$box yMin] [$site getHeight]
  }
  set ::eco2_row_base [tcl::mathfunc::min {*}[dict keys $eco2_row_heights]]
  set ::eco2_row_pitch [lindex $eco2_rows 0 5]
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } { continue }
    eco2_add_span $inst [expr { [eco2_is_fill [$inst getMaster]] ? "fill" : "hard" }]
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    eco2_add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] hard NULL
  }
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" } { continue }
    $walk begin [$net getWire]
    while { [$walk next $shape] } {
      if { [$shape isVia] } {
        set level [[[$shape getTechVia] getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if { $level <= 2 } {
        eco2_add_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] level$level NULL
      }
    }
  }
}

proc eco2_add_span { inst kind } {
  set box [$inst getBBox]
  eco2_add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind $inst
}

proc eco2_add_box { x0 y0 x1 y1 kind inst } {
  global eco2_row_heights eco2_spans eco2_row_base eco2_row_pitch
  set first [expr { $eco2_row_base + (($y0 - $eco2_row_base) / $eco2_row_pitch) * $eco2_row_pitch }]
  for { set y $first } { $y < $y1 } { incr y $eco2_row_pitch } {
    if { $y + $eco2_row_pitch <= $y0 || ![dict exists $eco2_row_heights $y] } { continue }
    lappend eco2_spans($y) [list $x0 $x1 $kind $inst]
  }
}

# Nearest free place for a cell of the given width to a point (all in
# database units): a row span that holds no hard cell and no clock wiring up
# to the cell's top layer, on the site grid. Returns x, y and orientation,
# or an empty list.
proc eco2_find_spot { tx ty width reach { top 2 } } {
  global eco2_rows eco2_spans
  set best {}
  set best_cost {}
  foreach row $eco2_rows {
    lassign $row y xmin xmax orient site height
    if { abs($y + $height / 2 - $ty) > $reach || $xmax - $xmin < $width } { continue }
    if { $xmax < $tx - $reach || $xmin > $tx + $reach } { continue }
    set hard {}
    if { [info exists eco2_spans($y)] } {
      foreach span $eco2_spans($y) {
        set kind [lindex $span 2]
        if { $kind eq "hard" || ([string match level* $kind] && [string range $kind 5 end] <= $top) } {
          lappend hard [lrange $span 0 1]
        }
      }
    }
    set start $xmin
    foreach span [concat [lsort -integer -index 0 $hard] [list [list $xmax $xmax]]] {
      lassign $span span_start span_end
      set end [expr { min($span_start, $xmax) }]
      if { $end - $start >= $width } {
        set x [expr { min(max($tx - $width / 2, $start), $end - $width) }]
        set x [expr { $xmin + round(double($x - $xmin) / $site) * $site }]
        if { $x < $start } { incr x $site }
        if { $x + $width > $end } { incr x -$site }
        if { $x >= $start && $x + $width <= $end } {
          set cost [expr { abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty) }]
          if { $best_cost eq "" || $cost < $best_cost } {
            set best_cost $cost
            set best [list $x $y $orient]
          }
        }
      }
      set start [expr { max($start, $span_end) }]
    }
  }
  return $best
}

# Puts a cell on a spot found above. The fill and decap cells under it are
# removed; the finish step fills the gaps that are left. Returns the number
# of cells removed.
proc eco2_take_spot { inst spot } {
  global eco2_spans
  lassign $spot x y orient
  set width [[$inst getMaster] getWidth]
  set kept {}
  set removed 0
  foreach span $eco2_spans($y) {
    lassign $span x0 x1 kind fill
    if { $kind eq "fill" && $x0 < $x + $width && $x1 > $x } {
      odb::dbInst_destroy $fill
      incr removed
    } else {
      lappend kept $span
    }
  }
  set eco2_spans($y) $kept
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  if { [$box xMin] != $x || [$box yMin] != $y } { error "eco2: [$inst getName] landed at [$box xMin] [$box yMin], not $x $y" }
  eco2_add_span $inst hard
  return $removed
}

# Legalizer pass over the given cells alone: every other cell is locked, and
# none of them may have moved afterwards.
proc eco2_legalize { cells } {
  set movable [dict create]
  foreach inst $cells { dict set movable [$inst getName] 1 }
  set held {}
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if { ![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  set shifted {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
      lappend shifted $name
    }
  }
  return $shifted
}

# Nets held as special nets
# The detailed router moves neighbouring wires to make way, clock wires too,
# whatever their wire type or dont_touch. A special net is never rerouted,
# so the wiring of each net that the route may not change is copied shape
# by shape into special wires, and its own wiring is removed. Nets named in
# the dict that free_name names stay free. So does a data net with wire
# over a new cell (boxes: bounds, top routing level of the cell's pins, and
# name) on a layer that the cell uses, unless the net connects to it, since
# it may have to make way for the cell's pins. With clocks_only, only clock
# nets are held. Free nets are added to the dict; returns the held nets.
proc eco2_hold_nets { free_name boxes { clocks_only 0 } } {
  upvar $free_name free
  set held {}
  set clocks 0
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if { [$net isSpecial] || [dict exists $free [$net getName]] } { continue }
    if { $clocks_only && [$net getSigType] ne "CLOCK" } {
      dict set free [$net getName] 1
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      if { [$net getSigType] eq "CLOCK" } { error "eco2: clock net [$net getName] has no wiring" }
      continue
    }
    set own [dict create]
    foreach iterm [$net getITerms] { dict set own [[$iterm getInst] getName] 1 }
    set shapes {}
    set over 0
    $walk begin $wire
    while { [$walk next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } { error "eco2: net [$net getName] has a via that is not the technology's" }
        set box [$via getBBox]
        lappend shapes [list $via [expr { [$shape xMin] - [$box xMin] }] [expr { [$shape yMin] - [$box yMin] }]]
        set bottom [[$via getBottomLayer] getRoutingLevel]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set bottom [[$shape getTechLayer] getRoutingLevel]
      }
      if { $bottom > 2 || $over } { continue }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1 top name
        if { [dict exists $own $name] || $bottom > $top } { continue }
        if { [$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0 } {
          set over 1
          break
        }
      }
    }
    if { $over } {
      if { [$net getSigType] eq "CLOCK" } { error "eco2: clock net [$net getName] has wire over a new cell" }
      dict set free [$net getName] 1
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach entry $shapes { odb::dbSBox_create $special {*}$entry NONE }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
    if { [$net getSigType] eq "CLOCK" } { incr clocks }
  }
  if { $clocks == 0 } { error "eco2: no clock net found" }
  return $held
}

proc eco2_read_lines { path } {
  set stream [open $path]
  set lines [lsearch -all -inline -not [split [read $stream] "\n"] {}]
  close $stream
  return $lines
}

proc eco2_write_lines { path lines } {
  set stream [open $path w]
  foreach line $lines { puts $stream $line }
  close $stream
}

# Worst setup and hold slack of each corner, in ps
proc eco2_slacks { } {
  set found {}
  foreach corner $::env(CORNERS) {
    lappend found [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $found
}

proc eco2_slack_line { prefix } {
  set line $prefix
  foreach corner $::env(CORNERS) { lappend names ${corner}_setup ${corner}_hold }
  foreach name $names value [eco2_slacks] { append line [format " %s %.1f" $name $value] }
  return $line
}
