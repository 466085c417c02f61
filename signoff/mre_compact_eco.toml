# Sign-off of mre_compact-eco, release 1.6: the credit-overflow flags in a
# base-layer revision of the compact derivative, on the signed-off base with
# new cells where no spare serves. Limits, macro models, scan, power,
# structure, crossings and feed points are the base's.
include = ["signoff/mre_compact.limits.toml", "signoff/mre.common.toml", "signoff/mre_compact.feeds.toml"]
name = "mre_compact-eco"
design = "design_compact_metal.json"

# The patched RTL's synthesis, the revision's layout and the base it starts
# from
[vars]
revision = "build/mre_compact_eco"
start = "build/mre_compact/final"

[files]
synth = "build/mre_compact_metal/patched/synth/mre.v"
def = "$revision/final/mre.def"
gds = "$revision/final/mre.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

# Every cell of the base where it was, the clock tree, ports, pins, their
# order and the outline, and the supply layers above the signal layers
# untouched. The base layers change by the new cells. No spare is removed;
# a spare gate that had to make room would be listed here by name and in
# eco/revision_removed.txt. The clock tree keep does not compare wires, so
# every clock pin's arrival is compared with the base by make
# revision-checks.
[frozen]
start = "$start/mre.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# Cells added and removed together within 0.2% of the base's 46,965 placed
# cells
[[goal]]
figure = "revision_changed_cells"
value = "cells_added + cells_removed"
max = 93

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
