# Macro placement

source $::env(MRE_ROOT)/flow/macro_procs.tcl

# Hooks are sourced inside a procedure; the procedures below share these.
global scale_x scale_y request_channel middle
# Coordinates below are given for a 150 x 210 um core and scaled to the real one.
set scale_x [expr { ($core_right - $core_left) / 150.0 }]
set scale_y [expr { ($core_top - $core_bottom) / 210.0 }]
set request_channel [expr { $::env(MRE_REQUEST_CHANNEL) * $scale_y }]
set middle [expr { $core_bottom + 105.0 * $scale_y }]

proc plan_x { x } { return [expr { $::core_left + $x * $::scale_x }] }

# Flood column, x 18 to 35: pins face east, two banks on each side of the
# request channel
set bank_height [height_of [lindex $flood 0]]
set x [expr { ([plan_x 18] + [plan_x 35] - [width_of [lindex $flood 0]]) / 2 }]
set y_north [expr { $middle + $request_channel / 2 }]
set y_south [expr { $middle - $request_channel / 2 - 2 * $bank_height }]
stack [list [lindex $flood 1] [lindex $flood 0]] $x $y_north MY
stack [list [lindex $flood 3] [lindex $flood 2]] $x $y_south MY

# Group column, x 62 to 79: pins face west. Its channel lines up with the
# request channel and is tall enough for the isolation file at its mouth.
set isolation_height [height_of [lindex $isolation 0]]
set group_channel [expr { max($request_channel, $isolation_height + 2 * $halo + 2 * $row_height) }]
set group_left [expr { ([plan_x 62] + [plan_x 79] - [width_of [lindex $group 0]]) / 2 }]
set y_north [expr { $middle + $group_channel / 2 }]
set y_south [expr { $middle - $group_channel / 2 - 2 * $bank_height }]
stack [list [lindex $records 0] [lindex $group 0]] $group_left $y_north R0
stack [list [lindex $group 1] [lindex $records 1]] $group_left $y_south R0

# Isolation file in the resolver channel, at the mouth of the group channel
# and beside the request channel, pins facing the resolver
set inst [lindex $isolation 0]
place $inst [expr { $group_left - 2 * $halo - [width_of $inst] }] [expr { $middle - $isolation_height / 2 }] R0

# Node strip, x 100 to 123: pins face west to the walker band
set inst [lindex $nodes 0]
set node_left [expr { ([plan_x 100] + [plan_x 123] - [width_of $inst]) / 2 }]
place $inst $node_left [expr { $middle - [height_of $inst] / 2 }] R0
set node_right [expr { $node_left + [width_of $inst] }]

# Quadrant band, x 123 to 150: one queue file per quadrant against the node
# strip, mirrored so that its pins face the egress logic; quadrant 0 north
set slot [expr { ($core_top - $core_bottom) / 4 }]
set k 0
foreach inst $queues {
  set centre [expr { $core_top - ($k + 0.5) * $slot }]
  place $inst [expr { $node_right + 2 * $halo }] [expr { $centre - [height_of $inst] / 2 }] MY
  incr k
}

# Halos: no cell within the halo of a macro. Rows there are cut by the tap step.
add_halos [concat $wide_banks $records $nodes $isolation $queues]
