# Timing of the patched and routed design on extracted parasitics, and data
# buffers on the patch's nets where a path misses
foreach name { MRE_ECO2_IN_DEF MRE_ECO2_PATCH_NETS MRE_ECO2_OUT } {
  if { ![info exists ::env($name)] } { error "eco2_repair: $name is not set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MRE_ROOT)/eco/eco2_procs.tcl
eco2_read_design $::env(MRE_ECO2_IN_DEF)
set out $::env(MRE_ECO2_OUT)

# Constraints of the layout: the revision's functional mode with scan_en free
set ::clock_tree_built 1
read_sdc $::env(MRE_ROOT)/flow/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics: the kit has one set of extraction rules, which serves both
# corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/4_repair.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $out/4_repair.spef }
puts [eco2_slack_line "eco2_repair: before repair"]

# Paths through the new cells, for the log
foreach delay { max min } {
  report_checks -through [get_pins eco2_*/*] -path_delay $delay -format full_clock_expanded -digits 1
}

# Setup is repaired to the flow's own margin, which the base was repaired
# to, since the extracted layout of the finish step reads a little worse;
# hold only where it misses, since the base itself meets hold at FF by less
# than the flow's hold margin.
set setup_margin $::env(SETUP_SLACK_MARGIN)
lassign {0 0} setup_missed hold_missed
foreach { setup hold } [eco2_slacks] {
  if { $setup < $setup_margin } { set setup_missed 1 }
  if { $hold < 0 } { set hold_missed 1 }
}
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set net_names [dict create]
foreach net [$block getNets] { dict set net_names [$net getName] 1 }
set changed {}
set nets [dict create]

if { $setup_missed || $hold_missed } {
  # Frozen
  # Every cell keeps its master and place, the new ones too, and every net
  # but the patch's keeps its wiring and loads, so repair can only add
  # buffers on the patch's nets.
  set patch_nets [dict create]
  foreach name [eco2_read_lines $::env(MRE_ECO2_PATCH_NETS)] { dict set patch_nets $name 1 }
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
  # clock tree. Hold repair also pads ends elsewhere that meet hold narrowly,
  # so it runs only when hold misses. Inverters are barred, so that every
  # new cell is a data buffer.
  set_dont_use [concat $::env(DONT_USE_CELLS) INV*]
  # The area of a few buffers counts for nothing against the slack of a
  # signed-off block.
  set_opt_config -area_per_period 30
  if { $setup_missed } {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_last_gasp -setup_margin $setup_margin
  }
  if { $hold_missed } {
    repair_timing -hold -hold_margin 0
  }
  foreach inst $held { $inst setPlacementStatus PLACED }
  puts [eco2_slack_line "eco2_repair: after repair"]
  foreach { setup hold } [eco2_slacks] {
    if { $setup < 0 || $hold < 0 } { error "eco2_repair: paths still miss after repair" }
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

eco2_write_lines $out/4_repair.cells.new [lmap entry $changed { join $entry "\t" }]
eco2_write_lines $out/4_repair.nets.new [dict keys $nets]
eco2_write_lines $out/4_repair.clocks.new {}
# An unchanged design goes on as it came, byte for byte, dated now.
if { [dict size $nets] } {
  write_def $out/4_repair.def.new
} else {
  file copy -force $::env(MRE_ECO2_IN_DEF) $out/4_repair.def.new
  file mtime $out/4_repair.def.new [clock seconds]
}
foreach name { 4_repair.cells 4_repair.nets 4_repair.clocks 4_repair.def } { file rename -force $out/$name.new $out/$name }
puts "eco2_repair: [expr { max(0, [llength $changed] - 1) }] buffers added, 0 cells resized or moved, [dict size $nets] nets to route"
