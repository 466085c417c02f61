# Routing of the nets in MRE_ECO2_NETS in a scratch session. Nets without
# wiring (new nets, and nets that lost a pin) are routed with every other
# net held, clock nets included. Nets with wiring (the clock leaf nets that
# gained sinks, and the 1.0 data nets that gained loads) are routed in a
# branch session of their own with the other clock nets held, and keep
# their wiring but for the branches to the new pins: with the data nets
# held too, the router lays such a net anew rather than add a branch.
foreach name { MRE_ECO2_IN_DEF MRE_ECO2_NETS MRE_ECO2_OUT_DEF } {
  if { ![info exists ::env($name)] } { error "eco2_route: $name is not set" }
}
source $::env(MRE_ROOT)/eco/eco2_procs.tcl
eco2_read_design $::env(MRE_ECO2_IN_DEF)

set free [dict create]
set wired 0
foreach name [eco2_read_lines $::env(MRE_ECO2_NETS)] {
  set net [$block findNet $name]
  if { $net eq "NULL" } { error "eco2_route: net $name to route is not in the design" }
  if { [$net getWire] ne "NULL" } {
    incr wired
  } elseif { [$net getSigType] eq "CLOCK" } {
    error "eco2_route: clock net $name has no wiring"
  }
  dict set free $name 1
}
if { ![dict size $free] } { error "eco2_route: no nets to route" }
if { $wired != 0 && $wired != [dict size $free] } {
  error "eco2_route: $wired of the [dict size $free] nets to route have wiring; a session routes nets with wiring or without"
}
set branch_session [expr { $wired != 0 }]
set wanted [dict size $free]

# Held nets
# Data nets with wire over a new cell stay free. New cells go by the name
# pattern in MRE_ECO2_NEW_CELLS, release 1.1's by default.
# MRE_ECO2_ACCESS_LEVELS frees the wires of that many more layers above a
# new cell's pins, so that its pins have access from above.
set new_cells eco2_*
if { [info exists ::env(MRE_ECO2_NEW_CELLS)] } { set new_cells $::env(MRE_ECO2_NEW_CELLS) }
set access_levels 0
if { [info exists ::env(MRE_ECO2_ACCESS_LEVELS)] } { set access_levels $::env(MRE_ECO2_ACCESS_LEVELS) }
set boxes {}
foreach inst [$block getInsts] {
  if { ![string match $new_cells [$inst getName]] } { continue }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [expr { [eco2_top_level [$inst getMaster]] + $access_levels }] [$inst getName]]
}
set held [eco2_hold_nets free $boxes $branch_session]

eco2_write_lines $::env(MRE_ECO2_OUT_DEF).free [dict keys $free]
set clocks [llength [lsearch -all -inline -exact [lmap net $held { $net getSigType }] CLOCK]]
puts "eco2_route: [llength $held] nets held as special nets, $clocks of them clock nets; $wanted nets to route,\
  [expr { [dict size $free] - $wanted }] more free"

# Routes
# Layers and adjustments as in the base flow. A new wire near a clock wire
# adds coupling to it, and a few tenths of a fF move its sinks by a
# picosecond at SS. Held clock nets lose their own spacing rule (twice the
# layer's) as special nets, so the nets that are routed anew keep three
# times the spacing from every other wire for this session, and stay below
# the clock layers (M4 and up), where the clock trunks run long. Clock leaf
# nets are routed in a session of their own, since nets kept apart push
# free clock wires aside. The branch session routes no net anew.
source $::env(FASTROUTE_TCL)
source $::env(MRE_ROOT)/flow/pre_global_route.tcl
create_ndr -name eco2_apart -spacing *3
set tech [$block getTech]
set clock_level [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
set low_layers "$::env(MIN_ROUTING_LAYER)-[[$tech findRoutingLayer [expr { $clock_level - 1 }]] getName]"
set apart {}
foreach name [dict keys $free] {
  set net [$block findNet $name]
  if { !$branch_session && [$net getWire] eq "NULL" && [$net getSigType] eq "SIGNAL" } {
    assign_ndr -ndr eco2_apart -net $name
    lappend apart $net
  }
}
# The macros block M1 to M4, and the walker's node memory stands 167 um
# tall across the block, so a net whose pins lie on two sides of a macro
# would go round it on the low layers: a 85 um drop signal came out at
# 224 um and broke the transition limit. A new net whose pins' box meets a
# macro may use every layer, still apart from other wires.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros [$inst getBBox] }
}
set all_layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
# Nets listed in MRE_ECO2_WIDE had wiring on every layer before they were
# taken up and routed anew; held to the low layers they came out up to
# three times as long and broke the transition limit.
set wide [dict create]
if { [info exists ::env(MRE_ECO2_WIDE)] } {
  foreach name [eco2_read_lines $::env(MRE_ECO2_WIDE)] { dict set wide $name 1 }
}
set low {}
set high {}
foreach net $apart {
  set box {}
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    if { ![llength $box] } {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr { min($x0, [$cell xMin]) }] [expr { min($y0, [$cell yMin]) }] \
        [expr { max($x1, [$cell xMax]) }] [expr { max($y1, [$cell yMax]) }]]
    }
  }
  set crosses 0
  if { [llength $box] } {
    lassign $box x0 y0 x1 y1
    foreach macro $macros {
      if { [$macro xMin] < $x1 && [$macro xMax] > $x0 && [$macro yMin] < $y1 && [$macro yMax] > $y0 } {
        set crosses 1
        break
      }
    }
  }
  if { [dict exists $wide [$net getName]] } { set crosses 1 }
  if { $crosses } { lappend high [$net getName] } else { lappend low [$net getName] }
}
if { [llength $low] } { set_net_routing -layers $low_layers [get_nets $low] }
if { [llength $high] } { set_net_routing -layers $all_layers [get_nets $high] }
puts "eco2_route: [llength $apart] nets routed anew and kept apart from other wires, [llength $low] on $low_layers\
  and [llength $high] across a macro or as before on $all_layers[expr { [llength $high] ? " ([join $high {, }])" : "" }]"
global_route -verbose
detailed_route -output_drc $::env(MRE_ECO2_OUT_DEF).drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
# The router may stop after its first pass where many new pins crowd one
# place, and says that a further call goes on from its wires.
for { set call 2 } { $violations != 0 && $call <= 4 } { incr call } {
  puts "eco2_route: $violations violations, detailed route call $call"
  detailed_route -output_drc $::env(MRE_ECO2_OUT_DEF).drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
}
puts "eco2_route: $violations violations after routing"
if { $violations != 0 } { error "eco2_route: $violations routing violations left" }

# The nets leave the rule behind; the rule itself can't be taken out of the
# database, and the splice leaves it out.
foreach net $apart { $net setNonDefaultRule NULL }
write_def $::env(MRE_ECO2_OUT_DEF).new
file rename -force $::env(MRE_ECO2_OUT_DEF).new $::env(MRE_ECO2_OUT_DEF)
