# Sign-off of revision B of mre, the top-level I/O ECO on the base revision's
# routed database. Limits, macro models, scan, power, structure and crossings
# come from the file that the base revision includes too.
include = "signoff/mre.common.toml"
name = "mre-revb"
design = "design.json"

# Build folder of the base revision, whose final DEF the ECO starts from
[vars]
base = "build/mre"

[files]
synth = "$base/synth/mre.v"
def = "build/mre_revb/final/mre.def"
gds = "build/mre_revb/final/mre.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/mre_revb_func.sdc"]

# Shift mode has no port budget that revision B changes.
[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

# The ECO moves the egress link 3 pins and rewires their nets. Cells, logic,
# the clock tree and the outline stay. Its repair step adds data buffers,
# named eco_buf_*, only where a changed path misses; on the present base it
# adds none, and an except entry that matches nothing fails. Should a new
# base need them, they go here as except = ["eco_buf_*"] with resized
# buffers by name, and a reason.
[frozen]
start = "$base/final/mre.def"
keep = ["ports", "clock_tree", "logic", "outline", "placement"]

# Revision B's own targets: at most 3% of the base's placed cells added,
# moved or resized, and none removed. The base's count is this run's
# placed_cells with the added cells taken off and the removed ones put back.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_moved + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3

[[goal]]
figure = "cells_removed"
max = 0
