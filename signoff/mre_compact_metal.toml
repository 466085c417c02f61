# Sign-off of mre_compact-metal, release 1.5: the credit-overflow flags made
# in metal alone on the signed-off base of the compact derivative. Limits,
# macro models, scan, power, structure, crossings and feed points are the
# base's.
include = ["signoff/mre_compact.limits.toml", "signoff/mre.common.toml", "signoff/mre_compact.feeds.toml"]
name = "mre_compact-metal"
design = "design_compact_metal.json"

# The patched RTL's synthesis, the revision's layout and the base it starts
# from
[vars]
metal = "build/mre_compact_metal"
start = "build/mre_compact/final"

[files]
synth = "$metal/patched/synth/mre.v"
def = "$metal/final/mre.def"
gds = "$metal/final/mre.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

# A metal-only change: every cell of the base where it was, the clock tree,
# ports, pins, their order and the outline, and the supply layers above the
# signal layers untouched. The clock tree keep does not compare wires, so
# every clock pin's arrival is compared with the base by make metal-checks.
[frozen]
start = "$start/mre.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
