# Pins by edge

source $::env(MRE_ROOT)/flow/pin_procs.tcl

# Coordinates below are given for a 150 x 210 um core and scaled to the real one.
set scale_x [expr { ([$core_box xMax] - [$core_box xMin]) / double($dbu) / 150.0 }]
set scale_y [expr { ([$core_box yMax] - [$core_box yMin]) / double($dbu) / 210.0 }]

# West: requests at the request channel, policer below it
place_on_edge west {req_*} 90 120
place_on_edge west {pol_*} 58 86

# East: one stretch per quadrant, quadrant 0 north and 3 at the south-east corner
place_on_edge east {eg0_*} 165 190
place_on_edge east {eg1_*} 115 140
place_on_edge east {eg2_*} 62 87
place_on_edge east {eg3_*} 3 28

# North: the core clock at the middle, APB over the table engine, releases over the walker band
place_on_edge north {clk} 74.5 75.5
place_on_edge north {rst_n} 76.5 77.5
place_on_edge north {apb_clk apb_rst_n} 31 34
place_on_edge north {apb_p*} 35 62
place_on_edge north {rel_*} 80 99

# South: scan_in[k] and scan_out[k] side by side, one pair for each eighth
# of the width, where the chains start and end
set chains [llength [get_ports -quiet scan_in*]]
for { set k 0 } { $k < $chains } { incr k } {
  set centre [expr { 150.0 * ($k + 0.5) / $chains }]
  place_on_edge south [list "scan_in\[$k\]" "scan_out\[$k\]"] [expr { $centre - 1.0 }] [expr { $centre + 1.0 }]
}
place_on_edge south {scan_en} 74 76

check_every_port
