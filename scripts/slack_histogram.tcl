# Setup slack of every timed endpoint at one corner, by unit and by path kind (OpenROAD)
set started [clock seconds]

proc fail { message } {
  puts "slack_histogram: FAIL, $message"
  exit 1
}

# Inputs: MRE_DEF MRE_SDC PLATFORM_DIR MRE_CORNER MRE_HISTOGRAM_TSV
# MRE_HISTOGRAM_REPORT, and when given MRE_SPEF
foreach name { MRE_DEF MRE_SDC PLATFORM_DIR MRE_CORNER MRE_HISTOGRAM_TSV MRE_HISTOGRAM_REPORT } {
  if { ![info exists ::env($name)] } { fail "$name is not set" }
}
foreach name { MRE_DEF MRE_SDC MRE_SPEF } {
  if { [info exists ::env($name)] && ![file readable $::env($name)] } { fail "cannot read $::env($name)" }
}
set corner $::env(MRE_CORNER)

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
if { [llength [all_clocks]] } { set_propagated_clock [all_clocks] }

# Units
# A cell belongs to the unit whose instance begins its name. Cells that
# synthesis or repair named, the top's own registers and the root clock
# gates (u_walker_gate.u_icg and the like) have no unit and go to top.
set units { u_req_in u_resolver u_lag u_expander u_walker u_copy_router g_quad[0].u_quadrant g_quad[1].u_quadrant
  g_quad[2].u_quadrant g_quad[3].u_quadrant u_release u_tables u_storm u_apb u_apb_reset u_core_reset }

proc unit_of { name } {
  if { [string first . $name] < 0 || [regexp {^(u_\w+_gate|g_quad_gate\[\d+\]\.u_gate)\.u_icg$} $name] } {
    return top
  }
  foreach unit $::units {
    if { [string first "$unit." $name] == 0 } { return $unit }
  }
  return ""
}

# Kinds of cell, looked up once for each instance
set macros {}
foreach cell [get_cells *] {
  if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } { dict set macros [get_full_name $cell] 1 }
}
set registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if { ![dict exists $macros $name] } { dict set registers $name 1 }
}
set gates {}
foreach cell [get_cells -quiet -filter "is_clock_gate == 1" *] { dict set gates [get_full_name $cell] 1 }

# Role of a path's start or end: port, macro, gate, register or none, with
# the cell's name
proc role { pin } {
  if { [$pin is_top_level_port] } { return [list port [get_full_name $pin]] }
  set name [get_full_name [get_cells -of_objects $pin]]
  foreach { kind set } [list macro $::macros gate $::gates register $::registers] {
    if { [dict exists $set $name] } { return [list $kind $name] }
  }
  return [list none $name]
}

proc macro_label { name } {
  regsub {\.u_macro$} $name {} name
  return $name
}

proc clock_name { clock } {
  return [expr { $clock eq "NULL" ? "-" : [get_name $clock] }]
}

# Worst setup path of each endpoint
# An endpoint can end paths of more than one group (a crossing and its own
# clock), and the worst of them counts. Any later query can free the paths,
# so each one is read at once.
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end_name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if { [dict exists $worst $end_name] && [dict get $worst $end_name slack] <= $slack } { continue }
  set target [$path target_clk_path]
  dict set worst $end_name [dict create slack $slack start [get_property $path startpoint] \
    start_clock [clock_name [get_property $path startpoint_clock]] end_clock [clock_name [get_property $path endpoint_clock]] \
    check [$path check_role] bound [$path is_path_delay] capture_pin [expr { $target eq "NULL" ? "" : [$target pin] }] \
    pins [lmap point [get_property $path points] { get_property $point pin }]]
}

# Classification
# Crossings, set_max_delay bounds and recovery checks come first, then the
# end decides for macro inputs and clock-gate enables, and the start for
# register data pins. Scan inputs are timed in the functional mode too, but
# the mux never selects them there, so they are a kind of their own.
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set rows {}
set clock_pins {}
set errors {}
set untimed 0
foreach end_pin [sta::endpoints] {
  set end_name [get_full_name $end_pin]
  if { ![dict exists $worst $end_name] } {
    set slack [get_property $end_pin slack_max]
    if { [string is double -strict $slack] && $slack < 1e29 } { lappend errors "$end_name has slack but no path was found" }
    incr untimed
    continue
  }
  dict with worst $end_name {}
  set start_name [get_full_name $start]
  lassign [role $start] start_role start_cell
  lassign [role $end_pin] end_role end_cell
  set pin_name [expr { $end_role eq "port" ? "" : [lindex [split $end_name /] end] }]

  set unit [expr { $end_role eq "port" ? "top" : [unit_of $end_cell] }]
  if { $unit eq "" } {
    lappend errors "$end_name belongs to no known unit"
    continue
  }

  set kind ""
  if { $check ni { setup "output setup" "latch setup" recovery } } {
    # any other check stays unclassified
  } elseif { $start_clock ne $end_clock || $bound || $check eq "recovery" } {
    set kind "crossing or other"
  } elseif { $end_role eq "macro" } {
    set kind "into [macro_label $end_cell]"
  } elseif { $end_role eq "gate" && $pin_name eq "ENA" } {
    set kind "clock-gate enable"
  } elseif { $end_role eq "port" } {
    set kind [dict get { register "register to output" macro "crossing or other" port "crossing or other" } $start_role]
  } elseif { $end_role eq "register" && $pin_name eq "SI" && $start_role eq "register" } {
    set kind "scan input"
  } elseif { $end_role eq "register" } {
    switch $start_role {
      register { set kind "register to register" }
      macro { set kind "out of [macro_label $start_cell]" }
      port { set kind "input to register" }
    }
  }
  if { $kind eq "" } {
    lappend errors "$end_name not classified: $check from $start_name ($start_role) to a $end_role pin"
    continue
  }

  # Cells and cell-to-cell distance along the data path
  set cells 0
  set distance 0.0
  set last ""
  foreach pin $pins {
    if { [$pin is_top_level_port] } {
      set place [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
      set here [list [expr { ([$place xMin] + [$place xMax]) / 2 }] [expr { ([$place yMin] + [$place yMax]) / 2 }]]
    } else {
      set here [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
      if { $last ne "" && [get_property $pin direction] eq "output" } { incr cells }
    }
    if { $last ne "" } {
      set distance [expr { $distance + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1]) }]
    }
    set last $here
  }

  # Clock pins at each end: the launching register's or macro's, and the
  # one that the check is against
  set launch_pin ""
  if { $start_role in { register macro } } {
    set launch_pin [lindex [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] 0]
  }
  set capture_pin [expr { $end_role eq "port" ? "" : $capture_pin }]
  dict set clock_pins $end_name [list $launch_pin $capture_pin $end_pin]

  lappend rows [list $end_name $unit $kind $slack $start_name $start_clock $end_clock $check $cells \
    [format %.1f [expr { $distance / $microns }]]]
}

foreach message $errors {
  puts "slack_histogram: ERROR, $message"
}
if { [llength $errors] } { fail "endpoints not classified: [llength $errors]" }
if { [llength $rows] == 0 } { fail "no timed setup endpoint ($untimed untimed)" }
set rows [lsort -real -index 3 $rows]

# The worst path of each failing kind, in full, with the constraints' derates
set failing_kinds {}
foreach row $rows {
  lassign $row end_name - kind slack
  if { $slack >= 0 } { break }
  if { [dict exists $failing_kinds $kind] } { continue }
  set pin [lindex [dict get $clock_pins $end_name] 2]
  with_output_to_variable text [list report_checks -path_delay max -to $pin -format full_clock_expanded \
    -fields { slew cap fanout } -digits 1]
  if { [string first "slack (VIOLATED)" $text] < 0 } { fail "no full report of the worst path to $end_name" }
  dict set failing_kinds $kind $text
}

# Registers below each clock gate whose enable fails, by unit
set gated {}
foreach row $rows {
  lassign $row end_name - kind slack
  if { $slack >= 0 } { break }
  if { $kind ne "clock-gate enable" } { continue }
  set gate [get_cells -of_objects [lindex [dict get $clock_pins $end_name] 2]]
  set counts {}
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -flat] {
    if { ![get_property $pin is_register_clock] } { continue }
    dict incr counts [unit_of [get_full_name [get_cells -of_objects $pin]]]
  }
  dict set gated [get_full_name $gate] $counts
}

# Clock arrivals at both ends, nominal late rising arrivals as in the clock
# report, so that launch minus capture is the skew that the path sees
unset_timing_derate
proc arrival { pin } {
  if { $pin eq "" } { return - }
  return [format %.1f [get_property $pin arrival_max_rise]]
}
set rows [lmap row $rows {
  lassign [dict get $clock_pins [lindex $row 0]] launch_pin capture_pin
  set launch [arrival $launch_pin]
  set capture [arrival $capture_pin]
  set skew [expr { $launch eq "-" || $capture eq "-" ? "-" : [format %.1f [expr { $launch - $capture }]] }]
  concat $row [list $launch $capture $skew]
}]

# Endpoint table
set stream [open $::env(MRE_HISTOGRAM_TSV) w]
puts $stream [join { endpoint unit kind slack startpoint start_clock end_clock check cells distance_um
  launch_clock capture_clock skew } \t]
foreach row $rows {
  puts $stream [join [lreplace $row 3 3 [format %.1f [lindex $row 3]]] \t]
}
close $stream

# Histogram
set edges { -100 -50 -25 0 25 50 100 }
set bin_names { "< -100" -100..-50 -50..-25 -25..0 0..25 25..50 50..100 ">= 100" }

proc bin { slack } {
  set index 0
  foreach edge $::edges {
    if { $slack < $edge } { return $index }
    incr index
  }
  return $index
}

set groups { unit {} kind {} }
foreach row $rows {
  lassign $row - unit kind slack
  foreach { by name } [list unit $unit kind $kind] {
    if { ![dict exists $groups $by $name] } {
      dict set groups $by $name [dict create count 0 failing 0 worst $slack total 0.0 bins [lrepeat 8 0]]
    }
    set group [dict get $groups $by $name]
    dict incr group count
    if { $slack < 0 } {
      dict incr group failing
      dict set group total [expr { [dict get $group total] + $slack }]
    }
    dict set group worst [expr { min($slack, [dict get $group worst]) }]
    set bins [dict get $group bins]
    lset bins [bin $slack] [expr { [lindex $bins [bin $slack]] + 1 }]
    dict set group bins $bins
    dict set groups $by $name $group
  }
}

proc table { title by } {
  set width 38
  puts ""
  puts "$title: endpoints, failing, worst and total negative slack (ps), then endpoints by slack (ps)"
  puts [format "%-${width}s %9s %7s %8s %10s %s" $by endpoints failing worst total \
    [join [lmap name $::bin_names { format %10s $name }] ""]]
  set all [dict create count 0 failing 0 worst 1e30 total 0.0 bins [lrepeat 8 0]]
  dict for { name group } [dict get $::groups $by] {
    puts [format "%-${width}s %9d %7d %8.1f %10.1f %s" $name [dict get $group count] [dict get $group failing] \
      [dict get $group worst] [dict get $group total] [join [lmap count [dict get $group bins] { format %10d $count }] ""]]
    dict incr all count [dict get $group count]
    dict incr all failing [dict get $group failing]
    dict set all worst [expr { min([dict get $all worst], [dict get $group worst]) }]
    dict set all total [expr { [dict get $all total] + [dict get $group total] }]
    dict set all bins [lmap a [dict get $all bins] b [dict get $group bins] { expr { $a + $b } }]
  }
  puts [format "%-${width}s %9d %7d %8.1f %10.1f %s" all [dict get $all count] [dict get $all failing] \
    [dict get $all worst] [dict get $all total] [join [lmap count [dict get $all bins] { format %10d $count }] ""]]
  return $all
}

set time_unit [sta::unit_scale_suffix time]
set parasitics [expr { [info exists ::env(MRE_SPEF)] ? "parasitics [file tail $::env(MRE_SPEF)]" : "parasitics estimated from the placement" }]
set periods [join [lmap clock [all_clocks] { format "%s %.1f" [get_name $clock] [get_property $clock period] }] ", "]
set title "Setup slack at corner $corner, propagated clocks, $parasitics, constraints [file tail $::env(MRE_SDC)]"
puts "$title (time unit $time_unit)"
puts "Clock periods: $periods"
puts "Timed setup endpoints: [llength $rows], untimed: $untimed"

# Units in their order above, kinds by name
set ordered {}
foreach unit [concat top $units] {
  if { [dict exists $groups unit $unit] } { dict set ordered $unit [dict get $groups unit $unit] }
}
dict set groups unit $ordered
dict set groups kind [dict create {*}[concat {*}[lsort -index 0 [lmap { name group } [dict get $groups kind] { list $name $group }]]]]
set all [table "By unit" unit]
table "By kind" kind

# Worst paths
proc path_line { row } {
  lassign $row end_name unit kind slack start_name - - - cells distance launch capture skew
  return [format "%8.1f  %-24s %-44s %-46s %5d %7s %7s %7s %6s" $slack $kind $start_name $end_name $cells $distance \
    $launch $capture $skew]
}

set heading [format "%8s  %-24s %-44s %-46s %5s %7s %7s %7s %6s" slack kind startpoint endpoint cells um launch capture skew]
set worst_lines [lmap row [lrange $rows 0 19] { path_line $row }]
set legend "cells on the data path, cell-to-cell distance, nominal clock arrival at launch and capture, and their difference"
puts ""
puts "The 20 worst endpoints ($legend)"
puts $heading
foreach line $worst_lines { puts $line }

set stream [open $::env(MRE_HISTOGRAM_REPORT) w]
puts $stream $title
puts $stream ""
puts $stream "The 20 worst endpoints ($legend)"
puts $stream $heading
foreach line $worst_lines { puts $stream $line }
if { [dict size $gated] } {
  puts $stream ""
  puts $stream "Clock gates with a failing enable, and the registers below them by unit"
  dict for { gate counts } $gated {
    puts $stream "  $gate: [join [lmap { unit count } $counts { format "%s %d" $unit $count }] ", "]"
  }
}
dict for { kind text } $failing_kinds {
  puts $stream ""
  puts $stream "Worst path of kind $kind, with the constraints' derates"
  puts $stream ""
  puts $stream $text
}
close $stream

puts ""
set listed [expr { [dict size $failing_kinds] ? [join [dict keys $failing_kinds] ", "] : "none fails" }]
puts "Worst path of each failing kind in [file tail $::env(MRE_HISTOGRAM_REPORT)]: $listed"
puts [format "slack_histogram: DONE at corner %s, %d endpoints, %d failing, worst %.1f, total negative slack %.1f (%d s)" \
  $corner [llength $rows] [dict get $all failing] [dict get $all worst] [dict get $all total] [expr { [clock seconds] - $started }]]
