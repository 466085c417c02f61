# Sign-off of mre_compact, the compact derivative: the present RTL's synthesis
# laid out anew on 80% of mre's area. The derivative's limits are its own;
# macro models, scan, power window, structure and crossings are mre's.
include = ["signoff/mre_compact.limits.toml", "signoff/mre.common.toml", "signoff/mre_compact.feeds.toml"]
design = "design_compact.json"

# Layout stage that sign-off reads; -D layout=place judges the placed design
# until the routed one exists.
[vars]
layout = "final"

[files]
synth = "build/mre/synth/mre.v"
def = "build/mre_compact/$layout/mre.def"
gds = "build/mre_compact/final/mre.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]
