# Macro placement procedures and the macros of mre, shared by the floorplans of every level

# Hooks are sourced inside a procedure; the procedures below share these.
global block dbu core_box core_left core_bottom core_right core_top site_width row_height halo
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_left [expr { [$core_box xMin] / double($dbu) }]
set core_bottom [expr { [$core_box yMin] / double($dbu) }]
set core_right [expr { [$core_box xMax] / double($dbu) }]
set core_top [expr { [$core_box yMax] / double($dbu) }]
set site_width 0.054
set row_height 0.27
set halo $::env(MRE_MACRO_HALO)

# Instances of a master, in the natural order of their names (u_quad2 before u_quad10)
proc natural_key { name } {
  return [regsub -all {\d+} $name {[format %08d [scan & %d]]}]
}
proc macros_of { master { pattern * } } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found [list [subst [natural_key [$inst getName]]] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] { lindex $pair 1 }]
}

# M4 tracks, which the macros' pins must sit on for the router to reach them
global m4_tracks
set m4_tracks [dict create]
foreach track [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY] { dict set m4_tracks $track 1 }

# Rows by which a macro must go up for its pins to lie on M4 tracks, or -1
proc rows_to_tracks { inst } {
  set row [expr { round($::row_height * $::dbu) }]
  for { set step 0 } { $step < 8 } { incr step } {
    set fits 1
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } { continue }
      set box [$iterm getBBox]
      if { ![dict exists $::m4_tracks [expr { ([$box yMin] + [$box yMax]) / 2 + $step * $row }]] } { set fits 0; break }
    }
    if { $fits } { return $step }
  }
  return -1
}

# Places a macro with its lower-left corner near (x, y), snapped to the rows
# and sites, and fixes it. The rows and the M4 tracks meet every eighth row,
# so the macro goes up by up to seven rows until its pins are on tracks.
proc place { inst x y orientation } {
  set x [expr { $::core_left + round(($x - $::core_left) / $::site_width) * $::site_width }]
  set y [expr { $::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set step [rows_to_tracks $inst]
  if { $step < 0 } { utl::error FLW 914 "no row puts the pins of [$inst getName] on M4 tracks" }
  if { $step > 0 } {
    set y [expr { $y + $step * $::row_height }]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  foreach { name value limit } [list left [$box xMin] $::core_left bottom [$box yMin] $::core_bottom] {
    if { $value < round($limit * $::dbu) } { utl::error FLW 911 "[$inst getName] leaves the core at the $name" }
  }
  foreach { name value limit } [list right [$box xMax] $::core_right top [$box yMax] $::core_top] {
    if { $value > round($limit * $::dbu) } { utl::error FLW 912 "[$inst getName] leaves the core at the $name" }
  }
  puts [format "Macro %-40s %-3s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Stacks macros upward from y, each on the first row boundary above the one below
proc stack { macros x y orientation } {
  foreach inst $macros {
    place $inst $x $y $orientation
    set top [expr { [[$inst getBBox] yMax] / double($::dbu) }]
    set y [expr { $::core_bottom + ceil(($top - $::core_bottom) / $::row_height - 1e-6) * $::row_height }]
  }
}

proc height_of { inst } { return [expr { [[$inst getMaster] getHeight] / double($::dbu) }] }
proc width_of { inst } { return [expr { [[$inst getMaster] getWidth] / double($::dbu) }] }

proc expect { list count what } {
  if { [llength $list] != $count } { utl::error FLW 913 "found [llength $list] $what, expected $count" }
}

# Halos: no cell within the halo of a macro. Rows there are cut by the tap step.
proc add_halos { macros } {
  foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr { round($::halo * $::dbu) }]
    odb::dbBlockage_create $::block [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]
  }
}

# Flood and group banks share a master; the wrapper names tell them apart.
set wide_banks [macros_of fakeram_256x64]
set flood [macros_of fakeram_256x64 $::env(MRE_FLOOD_BANKS)]
set group [macros_of fakeram_256x64 $::env(MRE_GROUP_BANKS)]
set records [macros_of fakeram7_256x32]
set nodes [macros_of fakeram7_2048x39]
set isolation [macros_of fakeregfile_64x64]
set queues [macros_of fakeregfile_128x64]
expect $wide_banks 6 "fakeram_256x64"
expect $flood 4 "flood banks ($::env(MRE_FLOOD_BANKS))"
expect $group 2 "group bitmap banks ($::env(MRE_GROUP_BANKS))"
expect $records 2 "fakeram7_256x32"
expect $nodes 1 "fakeram7_2048x39"
expect $isolation 1 "fakeregfile_64x64"
expect $queues 4 "fakeregfile_128x64"
