# Timing of the patched and routed design on extracted parasitics, and data
# buffers on the patch's nets where a path misses
foreach name { MRE_ECO2_IN_DEF MRE_ECO2_PATCH_NETS MRE_ECO2_HOLD MRE_ECO2_OUT MRE_ECO2_STEM MRE_ECO2_REPAIR_ROUND } {
  if { ![info exists ::env($name)] } { error "eco2_repair: $name is not set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MRE_ROOT)/eco/eco2_procs.tcl
eco2_read_design $::env(MRE_ECO2_IN_DEF)
set out $::env(MRE_ECO2_OUT)
set stem $::env(MRE_ECO2_STEM)

# Constraints of the layout: the revision's functional mode with scan_en free
set ::clock_tree_built 1
read_sdc $::env(MRE_ROOT)/flow/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics: the kit has one set of extraction rules, which serves both
# corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$stem.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $out/$stem.spef }
puts [eco2_slack_line "eco2_repair: before repair"]

# Paths through the new cells, for the log
foreach delay { max min } {
  report_checks -through [get_pins eco2_*/*] -path_delay $delay -format full_clock_expanded -digits 1
}

# Setup is repaired to the flow's own margin, which the base was repaired
# to, since the extracted layout of the finish step reads a little worse.
# Hold is repaired to the worst hold slack of the 1.0 layout (the apply
# step's reading of the start, 8.7 ps at FF), not to the flow's hold margin,
# which the base itself meets at FF by less: so no path of the patch holds
# by less than the block did. A block's hold reads a few ps worse in the
# chip's flat timing than alone, so what the patch takes from it counts.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin [lindex [eco2_read_lines $::env(MRE_ECO2_HOLD)] 0]
if { ![string is double -strict $hold_margin] || $hold_margin < 0 } {
  error "eco2_repair: no hold slack of the start in $::env(MRE_ECO2_HOLD)"
}
puts "eco2_repair: hold is held to the start's worst, $hold_margin ps"
lassign {0 0} setup_missed hold_missed
foreach { setup hold } [eco2_slacks] {
  if { $setup < $setup_margin } { set setup_missed 1 }
  if { $hold < $hold_margin } { set hold_missed 1 }
}
# Electrical limits of the constraints: the patch's long nets can break the
# 160 ps transition limit, which sign-off's electrical check holds at SS.
proc eco2_electrical { } {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
lassign [eco2_electrical] slews caps fanouts
puts "eco2_repair: before repair $slews slew, $caps capacitance and $fanouts fanout violations"
set electrical_missed [expr { $slews + $caps + $fanouts > 0 }]
if { $electrical_missed } { report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 }

set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set net_names [dict create]
foreach net [$block getNets] { dict set net_names [$net getName] 1 }
set changed {}
set nets [dict create]

if { $setup_missed || $hold_missed || $electrical_missed } {
  # Frozen
  # Every cell keeps its master and place, the new ones too, and every net
  # but the patch's keeps its wiring and loads, so repair can only add
  # buffers on the patch's nets.
  set patch_nets [dict create]
  foreach name [eco2_read_lines $::env(MRE_ECO2_PATCH_NETS)] { dict set patch_nets $name 1 }
  foreach inst [$block getInsts] {
    if { ![string match eco2_* [$inst getName]] } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } { dict set patch_nets [$net getName] 1 }
    }
  }
  set free_nets 0
  set wired [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    if { [$net getWire] ne "NULL" } { dict set wired [$net getName] 1 }
    if { [$net getSigType] ne "SIGNAL" || ![dict exists $patch_nets [$net getName]] } {
      $net setDoNotTouch 1
    } else {
      incr free_nets
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "eco2_repair: every cell and all nets but $free_nets of the patch's held"

  # Repair
  # No pin swaps, no cloned gates and none of the late steps that change the
  # clock tree. Hold repair runs only when a path holds by less than the
  # start's worst, and can pad only the patch's nets. Inverters are barred,
  # so that every new cell is a data buffer.
  set_dont_use [concat $::env(DONT_USE_CELLS) INV*]
  # The area of a few buffers counts for nothing against the slack of a
  # signed-off block.
  set_opt_config -area_per_period 30
  # Only the patch's own nets are buffered for the electrical limits. A net
  # of the 1.0 layout that the patch taps keeps its driver and wiring as they
  # are: buffering or isolating one made it longer and slower once routed
  # again, and broke the paths that it already carried.
  set held_for_design {}
  if { $electrical_missed } {
    foreach name [dict keys $patch_nets] {
      set net [$block findNet $name]
      if { $net eq "NULL" || [string match eco2_* $name] } { continue }
      set driver [lmap iterm [$net getITerms] { if { [$iterm isOutputSignal] } { [$iterm getInst] getName } else { continue } }]
      if { [string match eco2_* [lindex $driver 0]] } { continue }
      $net setDoNotTouch 1
      lappend held_for_design $net
    }
  }

  # Buffers that mend a slew can slow a path that was met, so setup and hold
  # are judged again after them.
  if { $electrical_missed } {
    repair_design -slew_margin 0 -cap_margin 0
    foreach net $held_for_design { $net setDoNotTouch 0 }
    puts [eco2_slack_line "eco2_repair: after the electrical repair"]
    foreach { setup hold } [eco2_slacks] {
      if { $setup < $setup_margin } { set setup_missed 1 }
      if { $hold < $hold_margin } { set hold_missed 1 }
    }
  }
  if { $setup_missed } {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_last_gasp -setup_margin $setup_margin
  }
  if { $hold_missed } {
    repair_timing -hold -hold_margin $hold_margin
  }
  foreach inst $held { $inst setPlacementStatus PLACED }
  report_checks -path_delay max -format full_clock_expanded -digits 1
  puts [eco2_slack_line "eco2_repair: after repair"]
  foreach { setup hold } [eco2_slacks] {
    if { $setup < 0 || $hold < 0 } { error "eco2_repair: paths still miss after repair" }
  }
  lassign [eco2_electrical] slews caps fanouts
  puts "eco2_repair: after repair $slews slew, $caps capacitance and $fanouts fanout violations"
  # Nets that the repair split keep the extracted wiring of the whole net
  # until they are routed again, so the first round reports what is left.
  # What the second leaves is on nets of the 1.0 layout, which the repair
  # may not change; sign-off's electrical check judges it.
  if { $slews + $caps + $fanouts > 0 } {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
    if { $::env(MRE_ECO2_REPAIR_ROUND) == 2 } {
      puts "eco2_repair: round 2 leaves $slews slew, $caps capacitance and $fanouts fanout violations"
    }
  }

  # New cells take names of their own; no other cell may have changed.
  set count 0
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        error "eco2_repair: repair added [[$inst getMaster] getName] $name, which is no data buffer"
      }
      while { [$block findInst "eco2_buf_$count"] ne "NULL" } { incr count }
      $inst rename "eco2_buf_$count"
      lappend added $inst
    } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
      error "eco2_repair: repair resized $name from [dict get $masters $name] to [[$inst getMaster] getName]"
    }
  }
  if { [dict size $masters] + [llength $added] != [llength [$block getInsts]] } {
    error "eco2_repair: repair removed cells"
  }
  foreach net [$block getNets] {
    if { [dict exists $net_names [$net getName]] } { continue }
    set driver [lindex [lmap iterm [$net getITerms] { if { [$iterm isOutputSignal] } { $iterm getInst } else { continue } }] 0]
    if { $driver eq "" || [lsearch -exact $added $driver] < 0 } { error "eco2_repair: new net [$net getName] is not driven by a new buffer" }
    $net rename "[$driver getName]_out"
  }

  # Places: free sites nearest to where repair put each buffer, fill taken
  # out of the way, every other cell locked
  foreach inst $added { $inst setPlacementStatus NONE }
  eco2_index_rows
  set fill_removed 0
  foreach inst $added {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set spot [eco2_find_spot [expr { $x + $width / 2 }] [expr { $y + 135 }] $width [expr { 10 * $dbu }] \
      [eco2_top_level [$inst getMaster]]]
    if { ![llength $spot] } { error "eco2_repair: no free site within 10 um of [$inst getName]" }
    incr fill_removed [eco2_take_spot $inst $spot]
    lappend changed [list added [$inst getName] [[$inst getMaster] getName] [eco2_um [lindex $spot 0]] [eco2_um [lindex $spot 1]]]
  }
  set shifted [eco2_legalize $added]
  if { [llength $shifted] } { error "eco2_repair: the legalizer moved [lrange $shifted 0 9]" }
  eco2_global_connect
  check_placement -verbose

  # Nets of the new buffers lose their wiring, for the route step, and so
  # does any net whose wiring repair took away while it tried a change. A
  # repair that added nothing leaves the design as it came.
  if { ![llength $added] } { set wired [dict create] }
  dict for { name value } $wired {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] eq "NULL" } {
      if { [$net getSigType] eq "CLOCK" } { error "eco2_repair: clock net $name lost its wiring" }
      dict set nets $name 1
    }
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } { continue }
      if { [$net getSigType] eq "CLOCK" } { error "eco2_repair: [$net getName] is a clock net on [$inst getName]" }
      dict set nets [$net getName] 1
      if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
    }
  }
  lappend changed [list fill_removed $fill_removed]
}

eco2_write_lines $out/$stem.cells.new [lmap entry $changed { join $entry "\t" }]
eco2_write_lines $out/$stem.nets.new [dict keys $nets]
eco2_write_lines $out/$stem.clocks.new {}
eco2_write_lines $out/$stem.branches.new {}
# An unchanged design goes on as it came, byte for byte, dated now.
if { [dict size $nets] } {
  write_def $out/$stem.def.new
} else {
  file copy -force $::env(MRE_ECO2_IN_DEF) $out/$stem.def.new
  file mtime $out/$stem.def.new [clock seconds]
}
foreach name [lmap suffix { cells nets clocks branches def } { string cat $stem . $suffix }] { file rename -force $out/$name.new $out/$name }
puts "eco2_repair: [expr { max(0, [llength $changed] - 1) }] buffers added, 0 cells resized or moved, [dict size $nets] nets to route"
