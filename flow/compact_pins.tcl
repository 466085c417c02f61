# Pins by edge of the compact derivative

source $::env(MRE_ROOT)/flow/pin_procs.tcl

# Coordinates below are in um from the core's lower left corner. The west
# stretches follow the macro columns of flow/compact_floorplan.tcl.
set scale_x 1.0
set scale_y 1.0
set core_width [expr { ([$core_box xMax] - [$core_box xMin]) / double($dbu) }]
set core_height [expr { ([$core_box yMax] - [$core_box yMin]) / double($dbu) }]

# West: requests at the request channel, policer in the band under flood bank 2
set channel_bottom [expr { $::env(MRE_POLICER_BAND) + 2 * $::env(MRE_MACRO_HALO) + 42.0 }]
place_on_edge west {req_*} [expr { $channel_bottom + 2.5 }] [expr { $channel_bottom + $::env(MRE_REQUEST_CHANNEL) - 3.5 }]
place_on_edge west {pol_*} 1.0 [expr { $::env(MRE_POLICER_BAND) - 1.0 }]

# East: one stretch per quadrant, as in mre's plan scaled to the core height
foreach { pattern from to } { eg0_* 165 190 eg1_* 115 140 eg2_* 62 87 eg3_* 3 28 } {
  place_on_edge east $pattern [expr { $from * $core_height / 210.0 }] [expr { $to * $core_height / 210.0 }]
}

# North: the core clock at the middle, APB over the resolver band, releases
# over the walker band
set middle [expr { $core_width / 2 }]
place_on_edge north {clk} [expr { $middle - 0.5 }] [expr { $middle + 0.5 }]
place_on_edge north {rst_n} [expr { $middle + 1.5 }] [expr { $middle + 2.5 }]
place_on_edge north {apb_clk apb_rst_n} 17.0 19.0
place_on_edge north {apb_p*} 19.5 37.5
place_on_edge north {rel_*} [expr { $middle + 4.0 }] [expr { $middle + 20.0 }]

# South: scan_in[k] and scan_out[k] side by side, one pair for each eighth
# of the width, where the chains start and end
set chains [llength [get_ports -quiet scan_in*]]
for { set k 0 } { $k < $chains } { incr k } {
  set centre [expr { $core_width * ($k + 0.5) / $chains }]
  place_on_edge south [list "scan_in\[$k\]" "scan_out\[$k\]"] [expr { $centre - 1.0 }] [expr { $centre + 1.0 }]
}
place_on_edge south {scan_en} [expr { $middle - 1.0 }] [expr { $middle + 1.0 }]

check_every_port
