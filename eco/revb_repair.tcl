# Timing of the rerouted design against the revision B constraints, and
# repair by data buffers where a path misses
foreach name { MRE_ECO_IN_DEF MRE_ECO_OUT } {
  if { ![info exists ::env($name)] } { error "revb_repair: $name is not set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(MRE_ECO_IN_DEF)
set block [ord::get_db_block]
set out $::env(MRE_ECO_OUT)

# Constraints of the layout: the level's functional mode with scan_en free
set ::clock_tree_built 1
read_sdc $::env(MRE_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics: the kit has one set of extraction rules, which serves both
# corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/3_repair.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $out/3_repair.spef }

proc slacks { } {
  set found {}
  foreach corner $::env(CORNERS) {
    lappend found [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $found
}
proc report_slacks { when } {
  foreach corner $::env(CORNERS) { lappend names ${corner}_setup ${corner}_hold }
  set line "revb_repair: $when"
  foreach name $names value [slacks] { append line [format " %s %.1f" $name $value] }
  puts $line
}
report_slacks "before repair"

lassign {0 0} setup_missed hold_missed
foreach { setup hold } [slacks] {
  if { $setup < 0 } { set setup_missed 1 }
  if { $hold < 0 } { set hold_missed 1 }
}
set missed [expr { $setup_missed || $hold_missed }]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

if { $missed } {
  # Fill makes way for new cells; the finish step lays it again.
  remove_fillers

  # Frozen cells
  # Every clock net and every cell on one keeps its size and place, so that
  # the tree and its loads stay as they were. Logic other than data buffers
  # is held too, so repair can only add buffers and size buffers, and every
  # cell that it may not size is locked in place.
  set held_nets 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } { continue }
    $net setDoNotTouch 1
    incr held_nets
    foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
  }
  set held {}
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } { $inst setDoNotTouch 1 }
    if { [$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "revb_repair: $held_nets clock nets and [llength $held] cells held"

  # Repair
  # No pin swaps, no cloned gates and none of the late steps that change the
  # clock tree. Hold repair also pads ends elsewhere that meet hold narrowly,
  # so it runs only when hold misses.
  set_dont_use $::env(DONT_USE_CELLS)
  if { $setup_missed } {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_last_gasp -setup_margin 0
  }
  if { $hold_missed } {
    repair_timing -hold -hold_margin 0
  }
  report_slacks "after repair"

  # New cells take names of their own, so that the frozen check can list them.
  set count 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      $inst rename "eco_buf_$count"
      incr count
      lappend changed [list added [$inst getName] [[$inst getMaster] getName]]
    } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
      lappend changed [list resized $name "[dict get $masters $name] [[$inst getMaster] getName]"]
    }
  }

  # Legalization of the new and resized cells alone
  set changed_names [dict create]
  foreach entry $changed { dict set changed_names [lindex $entry 1] 1 }
  foreach inst [$block getInsts] {
    if { ![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Nets of the changed cells lose their wiring, for the route step.
  set nets [dict create]
  foreach name [dict keys $changed_names] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } { continue }
      if { [$net getSigType] eq "CLOCK" } { error "revb_repair: [$net getName] is a clock net on a changed cell" }
      dict set nets [$net getName] 1
      if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
    }
  }
} else {
  set changed {}
  set nets [dict create]
}

set stream [open $out/3_repair.cells.new w]
foreach entry $changed { puts $stream [join $entry "\t"] }
close $stream
set stream [open $out/3_repair.nets.new w]
foreach name [dict keys $nets] { puts $stream $name }
close $stream
# An unchanged design goes on as it came, byte for byte. The copy keeps the
# input's date, which would make the stage look out of date, so it is dated
# now.
if { [llength $changed] } {
  write_def $out/3_repair.def.new
} else {
  file copy -force $::env(MRE_ECO_IN_DEF) $out/3_repair.def.new
  file mtime $out/3_repair.def.new [clock seconds]
}
foreach name { 3_repair.cells 3_repair.nets 3_repair.def } { file rename -force $out/$name.new $out/$name }
puts "revb_repair: [llength $changed] cells added or resized, [dict size $nets] nets to route"
