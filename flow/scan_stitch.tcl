# Scan chains by location

source [file join [file dirname [info script]] scan_procs.tcl]

# Hooks are sourced inside a procedure; the procedures below share these.
global block dbu
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# First placement
# Pins are fixed in the floorplan, so the flow skips its own placement here.
set unplaced 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } { incr unplaced }
}
if { $unplaced } {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Scan flops not yet in a chain, which shift into themselves
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
  set output [[$inst findITerm QN] getNet]
  if { $output eq "NULL" || [[$inst findITerm SI] getNet] ne $output } { continue }
  set box [$inst getBBox]
  set entry [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst]
  switch [clock_root [[$inst findITerm CLK] getNet]] {
    clk { lappend core_flops $entry }
    apb_clk { lappend apb_flops $entry }
    default { utl::error FLW 941 "scan flop [$inst getName] has no clock from clk or apb_clk" }
  }
}

set scan_in [lsort -dictionary [lmap port [get_ports scan_in*] { get_full_name $port }]]
set scan_out [lsort -dictionary [lmap port [get_ports scan_out*] { get_full_name $port }]]
set chains [llength $scan_in]
if { $chains != [llength $scan_out] || $chains == 0 } { utl::error FLW 942 "scan_in and scan_out ports do not pair up" }

# Chain lengths, the APB flops included
set total [expr { [llength $core_flops] + [llength $apb_flops] }]
set lengths {}
for { set k 0 } { $k < $chains } { incr k } {
  lappend lengths [expr { $total / $chains + ($k < $total % $chains) }]
}
set core_flops [lsort -integer -index 0 $core_flops]

# Chain of the APB flops
set apb_chain -1
if { [llength $apb_flops] } {
  set sum 0
  foreach entry $apb_flops { incr sum [lindex $entry 0] }
  set centre [expr { $sum / [llength $apb_flops] }]
  set first 0
  for { set k 0 } { $k < $chains } { incr k } {
    set last [expr { min($first + [lindex $lengths $k], [llength $core_flops]) - 1 }]
    if { $apb_chain < 0 && ($k == $chains - 1 || [lindex $core_flops $last 0] >= $centre) } { set apb_chain $k }
    set first [expr { $last + 1 }]
  }
  lset lengths $apb_chain [expr { [lindex $lengths $apb_chain] - [llength $apb_flops] }]
  if { [lindex $lengths $apb_chain] < 1 } { utl::error FLW 943 "too many APB flops for one chain" }
}

# Serpentine order: bands of a few rows, alternately west and east
proc sort_by_row { a b } {
  if { [lindex $a 0] != [lindex $b 0] } { return [expr { [lindex $a 0] - [lindex $b 0] }] }
  return [expr { [lindex $a 1] - [lindex $b 1] }]
}
proc serpentine { entries north } {
  set band [expr { round(2.16 * $::dbu) }]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set row [expr { $y / $band }]
    if { !$north } { set row [expr { -$row }] }
    lappend keyed [list $row [expr { ($row % 2) ? -$x : $x }] $entry]
  }
  return [lmap item [lsort -command sort_by_row $keyed] { lindex $item 2 }]
}

proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc place_near { inst entry } {
  lassign $entry x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch
# Each chain takes a strip of the die with its share of the flops. It starts
# at scan_in[k] on the south edge, runs north through the west half of the
# strip and back south through the east half to scan_out[k]. The chain whose
# strip holds the APB flops runs north only and ends with them.
set description {}
set first 0
for { set k 0 } { $k < $chains } { incr k } {
  set count [lindex $lengths $k]
  set strip [lrange $core_flops $first [expr { $first + $count - 1 }]]
  incr first $count
  if { $k == $apb_chain } {
    set order [serpentine $strip 1]
  } else {
    set half [expr { ([llength $strip] + 1) / 2 }]
    set order [concat [serpentine [lrange $strip 0 [expr { $half - 1 }]] 1] [serpentine [lrange $strip $half end] 0]]
  }
  set cells {}
  set previous [[$block findBTerm [lindex $scan_in $k]] getNet]
  foreach entry $order {
    set inst [lindex $entry 2]
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_QN"]
    lappend cells [list [$inst getName] flop clk]
  }
  if { $k == $apb_chain } {
    # Lockup latch, open while clk is low, so the apb_clk flops see the last
    # clk flop's data half a cycle late.
    set last [lindex $order end 2]
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$k"]
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block "scan_lockup_${k}_q"]
    [$latch findITerm Q] connect $previous
    place_near $latch [lindex $order end]
    lappend cells [list [$latch getName] lockup clk]
    foreach entry [serpentine $apb_flops 0] {
      set inst [lindex $entry 2]
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_QN"]
      lappend cells [list [$inst getName] flop apb_clk]
    }
    set order [concat $order [serpentine $apb_flops 0]]
  }

  # The scan output port loses its tie and is driven from the last flop.
  set port_net [[$block findBTerm [lindex $scan_out $k]] getNet]
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { ![string match TIE* [[$driver getMaster] getName]] } {
        utl::error FLW 944 "[lindex $scan_out $k] is driven by [$driver getName], not by a tie"
      }
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_${k}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  place_near $buffer [lindex $order end]

  lappend description [list $k [lindex $scan_in $k] [lindex $scan_out $k] $cells]
  puts "Scan: chain $k from [lindex $scan_in $k] to [lindex $scan_out $k], [llength $cells] cells"
}
global_connect

# Chain description, for the shift simulation
# SDFH has only QN, so every flop hands the complement of what it holds to the
# next stage; the lockup latch passes its data unchanged.
file mkdir [file dirname $::env(MRE_SCAN_CHAINS)]
set out [open $::env(MRE_SCAN_CHAINS) w]
puts $out "\{\n  \"scan_enable\": \"scan_en\",\n  \"flop_output\": \"QN\",\n  \"chains\": \["
set k 0
foreach chain $description {
  lassign $chain index input output cells
  puts $out "    \{\"index\": $index, \"scan_in\": \"$input\", \"scan_out\": \"$output\", \"flops\": [llength [lsearch -all -index 1 $cells flop]], \"cells\": \["
  set i 0
  foreach cell $cells {
    lassign $cell name kind clock
    set name [string map {\\ \\\\ \" \\\"} $name]
    set inverting [expr { $kind eq "flop" ? "true" : "false" }]
    puts -nonewline $out "      \{\"name\": \"$name\", \"kind\": \"$kind\", \"clock\": \"$clock\", \"inverting\": $inverting\}"
    puts $out [expr { [incr i] < [llength $cells] ? "," : "" }]
  }
  puts -nonewline $out "    \]\}"
  puts $out [expr { [incr k] < [llength $description] ? "," : "" }]
}
puts $out "  \]\n\}"
close $out
