# Root clock gates at the die centre, with their enable flops

# Hooks are sourced inside a procedure; the procedures below share these.
global block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc driving_flop { net } {
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "NULL" } { return NULL }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] } { return $inst }
    if { ![regexp {^(BUF|INV|HB)} [$master getName]] } { return NULL }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } { set net [$iterm getNet] }
    }
  }
  return NULL
}

# Root gates: instantiated ICG cells that take the clock from its port
set pairs {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { ![string match ICG* [[$inst getMaster] getName]] || ![string match $::env(MRE_ROOT_GATES) [$inst getName]] } {
    continue
  }
  set flop [driving_flop [[$inst findITerm ENA] getNet]]
  if { $flop eq "NULL" } {
    utl::warn FLW 930 "root clock gate [$inst getName] has no enable flop"
    lappend pairs [list $inst]
  } else {
    lappend pairs [list $flop $inst]
  }
}
if { ![llength $pairs] } { utl::error FLW 931 "no root clock gate found on clk ($::env(MRE_ROOT_GATES))" }
set pairs [lsort -index end -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $pairs]

# Rows nearest the die centre, three pairs to a row
set die [$block getDieArea]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] <= $centre_x && [$box xMax] >= $centre_x } {
    lappend rows [list [expr { abs(([$box yMin] + [$box yMax]) / 2 - $centre_y) }] $row]
  }
}
set rows [lmap pair [lsort -real -index 0 $rows] { lindex $pair 1 }]
if { ![llength $rows] } { utl::error FLW 932 "no row crosses the die centre" }

# What is already placed in a row
proc taken { box } {
  set spans {}
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED" } { continue }
    set other [$inst getBBox]
    if { [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax] } { lappend spans [list [$other xMin] [$other xMax]] }
  }
  foreach blockage [$::block getBlockages] {
    set other [$blockage getBBox]
    if { [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax] } { lappend spans [list [$other xMin] [$other xMax]] }
  }
  return $spans
}

proc free_at { x width spans } {
  foreach span $spans {
    if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } { return [lindex $span 1] }
  }
  return -1
}

set per_row 3
set row_index 0
while { [llength $pairs] } {
  if { $row_index >= [llength $rows] } { utl::error FLW 933 "no room for the root clock gates at the die centre" }
  set row [lindex $rows $row_index]
  incr row_index
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set spans [taken $box]
  set group [lrange $pairs 0 [expr { $per_row - 1 }]]
  set width 0
  foreach pair $group {
    foreach inst $pair { incr width [expr { [[$inst getMaster] getWidth] + $site }] }
  }
  set x [expr { [$box xMin] + (($centre_x - $width / 2 - [$box xMin]) / $site) * $site }]
  set placed 0
  foreach pair $group {
    foreach inst $pair {
      set cell_width [[$inst getMaster] getWidth]
      while { [set next [free_at $x $cell_width $spans]] >= 0 } {
        set x [expr { [$box xMin] + (($next - [$box xMin] + $site - 1) / $site) * $site }]
      }
      if { $x + $cell_width > [$box xMax] } { utl::error FLW 934 "root clock gates run past the end of a row" }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      lappend spans [list $x [expr { $x + $cell_width }]]
      set x [expr { $x + $cell_width + $site }]
    }
    set gate [lindex $pair end]
    set_dont_touch [get_cells [$gate getName]]
    puts [format "Root gate %-30s at %.3f %.3f, enable flop %s" [$gate getName] \
      [expr { [lindex [$gate getLocation] 0] / double($dbu) }] [expr { [lindex [$gate getLocation] 1] / double($dbu) }] \
      [expr { [llength $pair] > 1 ? [[lindex $pair 0] getName] : "none" }]]
    incr placed
  }
  set pairs [lrange $pairs $placed end]
}

# Floorplan as DEF, for the checks
file mkdir $::env(MRE_BUILD)/floorplan
write_def $::env(MRE_BUILD)/floorplan/mre.def
