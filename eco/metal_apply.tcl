# Metal-only change on the signed-off base: spares rewired to the mapped
# cone, registers' data pins moved to their new nets, no cell added, moved,
# resized or removed
foreach name { MRE_METAL_IN_DEF MRE_METAL_ASSIGN MRE_METAL_OUT } {
  if { ![info exists ::env($name)] } { error "metal_apply: $name is not set" }
}
source $::env(MRE_ROOT)/eco/eco2_procs.tcl
eco2_read_design $::env(MRE_METAL_IN_DEF)

set cells_before [llength [$block getInsts]]
array set lost {}
array set gained {}
array set created {}

proc net_named { name } {
  set net [eco2_net $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
    set ::created($name) 1
  }
  return $net
}

# Moves a pin to another net; the net that it leaves loses its wiring, since
# a stub to the pin would now short two nets.
proc move_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { error "metal_apply: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    if { [$old getName] eq [$net getName] } { return }
    set ::lost([$old getName]) 1
    $iterm disconnect
  }
  $iterm connect $net
  set ::gained([$net getName]) 1
}

proc metal_use { name pins } {
  set inst [eco2_inst $name]
  if { $inst eq "NULL" } { error "metal_apply: spare $name is not in the base" }
  if { ![string match spare_* [$inst getName]] } { error "metal_apply: $name is not a spare" }
  foreach { pin net } $pins {
    move_pin $inst $pin [net_named $net]
  }
  lappend ::used [$inst getName]
}

proc metal_reconnect { name pin from to } {
  set inst [eco2_inst $name]
  if { $inst eq "NULL" } { error "metal_apply: $name is not in the base" }
  set now [[$inst findITerm $pin] getNet]
  if { $now eq "NULL" || [$now getName] ne [[eco2_net $from] getName] } {
    error "metal_apply: $name/$pin is not on $from"
  }
  move_pin $inst $pin [net_named $to]
}

# New cells of a base-layer revision, on free sites found by query of the
# rows, taps, blockages and placed cells, nearest the spot that the
# assignment gives (um). Fill and decap under a new cell are taken out; the
# finish step fills what is left.
set added {}
set fill_removed 0
proc metal_add { name master spot pins } {
  if { ![info exists ::env(MRE_METAL_NEW_REACH)] } { error "metal_apply: new cell $name in a metal-only change" }
  set cell [$::db findMaster $master]
  if { $cell eq "NULL" } { error "metal_apply: no master $master for $name" }
  if { [eco2_inst $name] ne "NULL" } { error "metal_apply: $name is in the base already" }
  if { ![info exists ::eco2_rows] } { eco2_index_rows }
  # The search widens to twice and four times the reach where the rows
  # near the spot are full, as beside the macros. A new cell stays clear of
  # clock wiring on its pins' layer and the one above, where its pins are
  # reached and where a new wire would couple to the clock.
  lassign $spot x y
  set found {}
  foreach scale { 1 2 4 } {
    set found [eco2_find_spot [expr { round($x * $::dbu) }] [expr { round($y * $::dbu) }] [$cell getWidth] \
      [expr { round($scale * $::env(MRE_METAL_NEW_REACH) * $::dbu) }] [expr { [eco2_top_level $cell] + 1 }]]
    if { [llength $found] } { break }
  }
  if { ![llength $found] } { error "metal_apply: no free site for $name within [expr { 4 * $::env(MRE_METAL_NEW_REACH) }] um of $spot" }
  set inst [odb::dbInst_create $::block $cell $name]
  incr ::fill_removed [eco2_take_spot $inst $found]
  foreach { pin net } $pins {
    move_pin $inst $pin [net_named $net]
  }
  lassign $found fx fy
  puts "metal_apply: $name [$cell getName] at ([eco2_um $fx], [eco2_um $fy]) for a spot at ($x, $y)"
  lappend ::added $name
}

set used {}
source $::env(MRE_METAL_ASSIGN)
if { [llength [$block getInsts]] != $cells_before + [llength $added] - $fill_removed } {
  error "metal_apply: the cell count changed by more than the new cells and the fill under them"
}

# Nets to route
# Every changed net is routed anew with every other net held. A net that
# only gained pins loses its wiring too: routed as a branch with the data
# nets free, the router took up to 15% of such a net's old wire and moved
# its neighbours.
# Nets that had wiring may keep to every layer that the base used.
set data {}
set branches {}
set wide {}
foreach name [lsort -unique [concat [array names lost] [array names gained]]] {
  set net [eco2_net $name]
  if { [$net getSigType] eq "CLOCK" } { error "metal_apply: clock net $name would change" }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    lappend wide $name
  }
  lappend data $name
}
# A net left with one pin needs no route.
set routed {}
foreach name [concat $data $branches] {
  if { [llength [[eco2_net $name] getITerms]] + [llength [[eco2_net $name] getBTerms]] >= 2 } { lappend routed $name }
}
set stem $::env(MRE_METAL_OUT)
eco2_write_lines $stem.nets $routed
eco2_write_lines $stem.branches [lmap name $branches { expr { $name in $routed ? $name : [continue] } }]
eco2_write_lines $stem.used $used
eco2_write_lines $stem.wide [lmap name $wide { expr { $name in $routed ? $name : [continue] } }]
puts "metal_apply: [llength $used] spares used, [array size created] new nets, [llength $routed] nets to route anew\
  [expr { [llength $added] ? "; [llength $added] new cells, $fill_removed fill and decap cells taken out" : "" }]"
write_def $stem.def.new
file rename -force $stem.def.new $stem.def
