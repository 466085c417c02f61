# Macro placement of the compact derivative

source $::env(MRE_ROOT)/flow/macro_procs.tcl

# Hooks are sourced inside a procedure; the procedures below share these.
global gap
set gap [expr { 2 * $halo }]
set bank_width [width_of [lindex $flood 0]]
set bank_height [height_of [lindex $flood 0]]
set record_width [width_of [lindex $records 0]]
set record_height [height_of [lindex $records 0]]
set isolation_height [height_of [lindex $isolation 0]]

# A macro against the top of the core starts low enough for its pins to
# reach the M4 tracks, which can lift it by up to seven rows.
proc top_y { inst } { return [expr { $::core_top - [height_of $inst] - 7 * $::row_height }] }

# West column, flush with the west edge, pins east to the resolver band:
# flood banks 0 and 1 above the request channel, bank 2 below it, and the
# policer band under bank 2
set west_x $core_left
set policer_band $::env(MRE_POLICER_BAND)
set request_channel $::env(MRE_REQUEST_CHANNEL)
set bank2_y [expr { $core_bottom + $policer_band + $halo }]
set bank1_y [expr { $bank2_y + $bank_height + $request_channel }]
place [lindex $flood 0] $west_x [top_y [lindex $flood 0]] MY
place [lindex $flood 1] $west_x $bank1_y MY
place [lindex $flood 2] $west_x $bank2_y MY

# East column across the resolver band, pins west: group bitmaps 0 and 1,
# the isolation file facing the mouth of the request channel, flood bank 3
set resolver_band $::env(MRE_RESOLVER_BAND)
set east_x [expr { $west_x + $bank_width + $resolver_band }]
set group0_y [top_y [lindex $group 0]]
set group1_y [expr { $group0_y - $gap - $bank_height }]
set isolation_y [expr { $group1_y - $gap - $isolation_height }]
set bank3_y [expr { $isolation_y - $gap - $bank_height }]
if { $bank3_y < $core_bottom } { utl::error FLW 915 "the east column does not fit the core height" }
place [lindex $group 0] $east_x $group0_y R0
place [lindex $group 1] $east_x $group1_y R0
place [lindex $isolation 0] $east_x $isolation_y R0
place [lindex $flood 3] $east_x $bank3_y R0

# Group records behind the east column, pins east to the walker band: record
# 0 at the north end and record 1 at the south end, so that the walker band
# is whole across the middle, where the root clock gates go
set record_x [expr { $east_x + $bank_width + $gap }]
place [lindex $records 0] $record_x [top_y [lindex $records 0]] MY
place [lindex $records 1] $record_x $core_bottom MY

# Node strip, pins west to the walker band
set inst [lindex $nodes 0]
set node_x [expr { $record_x + $record_width + $::env(MRE_WALKER_BAND) }]
place $inst $node_x [expr { ($core_bottom + $core_top - [height_of $inst]) / 2 }] R0
set node_right [expr { $node_x + [width_of $inst] }]

# Quadrant band: one queue file per quadrant against the node strip, pins
# east to the egress logic; quadrant 0 north
set slot [expr { ($core_top - $core_bottom) / 4 }]
set k 0
foreach inst $queues {
  set centre [expr { $core_top - ($k + 0.5) * $slot }]
  place $inst [expr { $node_right + $gap }] [expr { $centre - [height_of $inst] / 2 }] MY
  incr k
}
set quadrant_band [expr { $core_right - ($node_right + $gap + [width_of [lindex $queues 0]]) - $halo }]
puts [format "Bands: resolver %.2f um, walker %.2f um beside the records, quadrant rows %.2f um" \
  $resolver_band $::env(MRE_WALKER_BAND) $quadrant_band]
if { $quadrant_band < 14.0 } { utl::error FLW 916 "quadrant band rows of $quadrant_band um would get no taps" }

add_halos [concat $wide_banks $records $nodes $isolation $queues]

# Pin faces of the resolver band
# The flood and bitmap banks face each other across the band with about 140
# pins each on M4, and the last overflow of the global route sat in the
# first gcells in front of a bank's pins, where their escapes meet the
# band's own vertical wires. A soft blockage with a density cap along each
# face keeps the cells there sparse.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach { x0 y0 x1 y1 } $::env(MRE_PIN_FACE_SCREENS) {
  set screen [odb::dbBlockage_create [ord::get_db_block] [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $screen setMaxDensity $::env(MRE_PIN_FACE_DENSITY)
  $screen setSoft
}
