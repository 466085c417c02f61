# Routing of the changed nets in a scratch session, with every clock net held
foreach name { MRE_ECO_IN_DEF MRE_ECO_OUT_DEF } {
  if { ![info exists ::env($name)] } { error "revb_route: $name is not set" }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(MRE_ECO_IN_DEF)
set block [ord::get_db_block]

# Clock nets as special nets
# The detailed router moves neighbouring wires to make way, clock wires too,
# whatever their wire type or dont_touch. A special net is never rerouted,
# so each clock net's wiring is copied shape by shape into special wires and
# its own wiring is removed. Only the other nets' wiring is taken back from
# this session.
set held 0
set shapes 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  set wire [$net getWire]
  if { $wire eq "NULL" } { error "revb_route: clock net [$net getName] has no wiring" }
  set special [odb::dbSWire_create $net ROUTED]
  $walk begin $wire
  while { [$walk next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } { error "revb_route: clock net [$net getName] has a via that is not the technology's" }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr { [$shape xMin] - [$box xMin] }] [expr { [$shape yMin] - [$box yMin] }] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
if { $held == 0 } { error "revb_route: no clock net found" }
puts "revb_route: $held clock nets held as special nets, $shapes shapes"

# Routes
# Layers and adjustments as in the base flow; wires that are already sound
# stay, so only the nets without wiring are laid anew.
source $::env(FASTROUTE_TCL)
source $::env(MRE_ROOT)/flow/pre_global_route.tcl
global_route -verbose
detailed_route -output_drc $::env(MRE_ECO_OUT_DEF).drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "revb_route: $violations violations after routing"
if { $violations != 0 } { error "revb_route: $violations routing violations left" }

write_def $::env(MRE_ECO_OUT_DEF).new
file rename -force $::env(MRE_ECO_OUT_DEF).new $::env(MRE_ECO_OUT_DEF)
