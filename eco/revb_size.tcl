# Named path cells: threshold-voltage swaps and sizing in the same
# footprint, and swaps of logically equivalent input pins
foreach name { MRE_ECO_IN_DEF MRE_ECO_SIZE MRE_ECO_OUT } {
  if { ![info exists ::env($name)] } { error "revb_size: $name is not set" }
}
set out $::env(MRE_ECO_OUT)

# The list: "size INSTANCE MASTER" or "swap INSTANCE PIN PIN", one to a
# line, with # comments
set edits {}
set stream [open $::env(MRE_ECO_SIZE)]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if { $line eq "" } { continue }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    size { if { [llength $fields] != 3 } { error "revb_size: line $number: size INSTANCE MASTER" } }
    swap { if { [llength $fields] != 4 } { error "revb_size: line $number: swap INSTANCE PIN PIN" } }
    default { error "revb_size: line $number: unknown edit [lindex $fields 0]" }
  }
  lappend edits $fields
}
close $stream

# An empty list passes the design on as it came, byte for byte, dated now
# so that the stage does not look out of date.
if { ![llength $edits] } {
  file copy -force $::env(MRE_ECO_IN_DEF) $out/2_size.def.new
  file mtime $out/2_size.def.new [clock seconds]
  foreach name { 2_size.cells 2_size.nets } { close [open $out/$name.new w] }
  foreach name { 2_size.cells 2_size.nets 2_size.def } { file rename -force $out/$name.new $out/$name }
  puts "revb_size: no edits listed, design unchanged"
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(MRE_ECO_IN_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(MRE_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/2_size.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $out/2_size.spef }

proc slacks { when } {
  set line "revb_size: $when"
  set found {}
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    append line [format " %s_setup %.1f %s_hold %.1f" $corner $setup $corner $hold]
    lappend found $setup $hold
  }
  puts $line
  return $found
}
set before [slacks "before"]

# A cell on a clock net belongs to the tree, which the ECO never touches.
proc data_cell { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } { error "revb_size: no instance $name" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } { error "revb_size: $name is on clock net [$net getName]" }
  }
  return $inst
}

proc signal_pins { master } {
  set names {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } { lappend names [$mterm getName] }
  }
  return [lsort $names]
}

# Truth table of a Liberty function over every input combination, with the
# pins named in order
proc truth_table { function pins } {
  set expression [string map { "!" " !" "*" " && " "&" " && " "+" " || " "|" " || " "^" " ^ " } $function]
  foreach pin $pins { set expression [regsub -all "\\m$pin\\M" $expression "\$values($pin)"] }
  set table {}
  for { set row 0 } { $row < (1 << [llength $pins]) } { incr row } {
    foreach pin $pins index [lsort -integer [lsearch -all $pins *]] { set values($pin) [expr { ($row >> $index) & 1 }] }
    lappend table [expr !!($expression)]
  }
  return $table
}

set changed {}
set nets [dict create]
foreach edit $edits {
  lassign $edit kind name first second
  set inst [data_cell $name]
  set master [$inst getMaster]
  if { $kind eq "size" } {
    set new [$db findMaster $first]
    if { $new eq "NULL" } { error "revb_size: no master $first" }
    if { [$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight] } {
      error "revb_size: $first does not have the footprint of [$master getName] ($name)"
    }
    if { [signal_pins $new] ne [signal_pins $master] } { error "revb_size: $first has other pins than [$master getName]" }
    foreach mterm [$master getMTerms] {
      set box [$mterm getBBox]
      set other [[$new findMTerm [$mterm getName]] getBBox]
      if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]] } {
        error "revb_size: pin [$mterm getName] of $first lies elsewhere than in [$master getName]"
      }
    }
    lappend changed [list resized $name "[$master getName] $first"]
    $inst swapMaster $new
  } else {
    # Equivalent inputs: swapping them leaves every output's truth table as it was.
    set cell [get_lib_cells -quiet */[$master getName]]
    if { ![llength $cell] } { error "revb_size: no Liberty cell [$master getName]" }
    set cell [lindex $cell 0]
    set inputs {}
    set outputs {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if { $direction eq "input" } { lappend inputs [get_property $pin name] }
      if { $direction eq "output" } { lappend outputs $pin }
    }
    foreach pin [list $first $second] {
      if { $pin ni $inputs } { error "revb_size: $pin is not an input of [$master getName] ($name)" }
    }
    set swapped [lmap pin $inputs { expr { $pin eq $first ? $second : ($pin eq $second ? $first : $pin) } }]
    foreach pin $outputs {
      set function [get_property $pin function]
      if { $function eq "" } { error "revb_size: [get_property $pin name] of [$master getName] has no function" }
      if { [truth_table $function $inputs] ne [truth_table $function $swapped] } {
        error "revb_size: $first and $second of [$master getName] are not equivalent ($name)"
      }
    }
    set term_a [$inst findITerm $first]
    set term_b [$inst findITerm $second]
    set net_a [$term_a getNet]
    set net_b [$term_b getNet]
    $term_a disconnect
    $term_b disconnect
    $term_a connect $net_b
    $term_b connect $net_a
    foreach net [list $net_a $net_b] {
      dict set nets [$net getName] 1
      if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
    }
    lappend changed [list swapped $name "$first $second"]
  }
}

# A swap moves wires, so its nets keep their old extraction until routed.
# Every slack must still be met, hold at FF among them.
set after [slacks "after"]
foreach value $after was $before {
  if { $value < 0 && $value < $was } { error "revb_size: a slack fell below zero ($was to $value)" }
}

set stream [open $out/2_size.cells.new w]
foreach entry $changed { puts $stream [join $entry "\t"] }
close $stream
set stream [open $out/2_size.nets.new w]
foreach name [dict keys $nets] { puts $stream $name }
close $stream
write_def $out/2_size.def.new
foreach name { 2_size.cells 2_size.nets 2_size.def } { file rename -force $out/$name.new $out/$name }
puts "revb_size: [llength $changed] cells changed, [dict size $nets] nets to route"
