# Sign-off of the block mre, release 1.1: the signed-off 1.0 layout with the
# functional ECO of release 1.1. The specification's limits and the settings
# that revision B shares are in the included file.
include = ["signoff/mre.limits.toml", "signoff/mre.common.toml", "signoff/mre.feeds.toml"]
design = "design.json"

# Folders of the ECO's layout, of the 1.0 layout that it starts from, and of
# the present RTL's synthesis
[vars]
eco = "build/mre_eco2"
start = "build/mre"
synth = "build/mre/synth"

[files]
synth = "$synth/mre.v"
def = "$eco/final/mre.def"
gds = "$eco/final/mre.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

# The ECO adds the four STATUS flags' flops and their logic in free sites.
# Ports, pins, outline and the clock tree stay, and no start cell moves. The
# new flops' clock pins join existing leaf nets, so they are the clock
# tree's only new sinks.
[frozen]
start = "$start/final/mre.def"
keep = ["ports", "clock_tree", "outline", "placement", "pins", "pin_order"]
except = ["eco2_dropped_*"]
reason = "eco2_dropped_* are the new STATUS flags' scan flops, clocked from an existing leaf net"

# At most 0.5% of the 1.0 layout's placed cells added, moved or resized. The
# 1.0 count is this run's placed_cells with the added cells taken off and the
# removed ones put back.
[[goal]]
figure = "eco2_changed_pct"
value = "100 * (cells_added + cells_moved + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 0.5

# The patch rebuilds the changed read data from nets that the 1.0 netlist
# already has and removes no cell. Should a later patch list removals, they
# go under frozen.except by name, and this bound becomes their count.
[[goal]]
figure = "cells_removed"
max = 0
