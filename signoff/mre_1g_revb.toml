# Sign-off of mre_1g-revb, revision B of the 1 GHz grade (release 1.3): the
# top-level I/O ECO of revision B on the grade's signed-off release 1.2
# layout. Limits are the grade's; macro models, scan, power, structure and
# crossings come from the files that every level includes.
include = ["signoff/mre_1g.limits.toml", "signoff/mre.common.toml", "signoff/mre.feeds.toml"]
name = "mre_1g-revb"
design = "design_1g.json"

# Folders of the ECO's layout and of the grade's layout that it starts from
[vars]
eco = "build/mre_1g_revb"
start = "build/mre_1g"

[files]
synth = "$start/synth/mre.v"
def = "$eco/final/mre.def"
gds = "$eco/final/mre.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/mre_1g_revb_func.sdc"]

# Shift mode has no port budget that revision B changes.
[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

# Link 3 leaves the grade's east edge, so pins and pin order can't be kept
# here. Our own check holds all 532 pins, layer and box, to revision B's
# release 1.1 DEF (make grade-revb-checks).
[frozen]
start = "$start/final/mre.def"
keep = ["ports", "clock_tree", "logic", "outline", "placement"]

# At most 3% of the grade's placed cells added, moved or resized, and none
# removed. The grade's count is this run's placed_cells with the added cells
# taken off and the removed ones put back.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_moved + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[goal]]
figure = "cells_removed"
max = 0
