# Sign-off of mre_1g, the 1 GHz grade of mre: the present RTL laid out anew on
# mre's outline and pins. The grade's limits are its own; macro models, scan,
# power window and feed points, structure and crossings are mre's.
include = ["signoff/mre_1g.limits.toml", "signoff/mre.common.toml", "signoff/mre.feeds.toml"]
design = "design_1g.json"

# Layout stage that sign-off reads; -D layout=place judges the placed design
# until the routed one exists.
[vars]
layout = "final"

[files]
synth = "build/mre_1g/synth/mre.v"
def = "build/mre_1g/$layout/mre.def"
gds = "build/mre_1g/final/mre.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_1g_func.sdc"]

# Scan shift runs at 100 MHz in both grades, so the grade shares mre's
# shift constraints.
[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]
