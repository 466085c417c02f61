# Sign-off of the block mre. The specification's limits and the settings
# that revision B shares are in the included file.
include = "signoff/mre.common.toml"
design = "design.json"

# Layout stage that sign-off reads; -D layout=place judges the placed design
# until the routed one exists.
[vars]
layout = "final"

[files]
synth = "build/mre/synth/mre.v"
def = "build/mre/$layout/mre.def"
gds = "build/mre/final/mre.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]
