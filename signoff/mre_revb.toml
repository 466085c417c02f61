# Sign-off of revision B of mre, release 1.1: revision B's signed-off 1.0
# layout (the top-level I/O ECO on the base's routed database) with the
# functional ECO of release 1.1. Limits, macro models, scan, power, structure
# and crossings come from the files that the base revision includes too.
include = ["signoff/mre.limits.toml", "signoff/mre.common.toml", "signoff/mre.feeds.toml"]
name = "mre-revb"
design = "design.json"

# Folders of the ECO's layout, of revision B's 1.0 layout that it starts
# from, and of the present RTL's synthesis
[vars]
eco = "build/mre_revb_eco2"
start = "build/mre_revb"
synth = "build/mre/synth"

[files]
synth = "$synth/mre.v"
def = "$eco/final/mre.def"
gds = "$eco/final/mre.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/mre_revb_func.sdc"]

# Shift mode has no port budget that revision B changes.
[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

# The same ECO as the base's, on revision B's 1.0 layout. A configuration has
# one [frozen], and it now starts from revision B's own 1.0 DEF. The 1.0 bound
# against the base (at most 3% of the base's placed cells added, moved or
# resized, none removed, the pins and budgets of link 3, clock arrivals) is
# judged between the two 1.1 layouts by make eco-checks.
[frozen]
start = "$start/final/mre.def"
keep = ["ports", "clock_tree", "outline", "placement", "pins", "pin_order"]
except = ["eco2_dropped_*"]
reason = "eco2_dropped_* are the new STATUS flags' scan flops, clocked from an existing leaf net"

# At most 0.5% of revision B's 1.0 placed cells added, moved or resized. The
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
