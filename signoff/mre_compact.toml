# Sign-off of mre_compact, the compact derivative: the present RTL's synthesis
# laid out anew on 80% of mre's area. The derivative's limits are its own;
# macro models, scan, power window, structure and crossings are mre's.
include = ["signoff/mre_compact.limits.toml", "signoff/mre.common.toml"]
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

# Feed points
# The same assumed bump array as mre's, 16 um pads at a 43.2 um pitch in
# both directions with VDD and VSS in a checkerboard, cut to the smaller die:
# three columns centred on every fourth pair of M9 straps (10.8 um pitch),
# the middle one 3.1 um east of the die's centre, and four rows from 25.2 um.
# Each pad meets its own rail's strap at three points across its width.
[power]
sources.VDD = [
  ["M9", 31.36, 19.2], ["M9", 31.36, 25.2], ["M9", 31.36, 31.2],
  ["M9", 117.76, 19.2], ["M9", 117.76, 25.2], ["M9", 117.76, 31.2],
  ["M9", 74.56, 62.4], ["M9", 74.56, 68.4], ["M9", 74.56, 74.4],
  ["M9", 31.36, 105.6], ["M9", 31.36, 111.6], ["M9", 31.36, 117.6],
  ["M9", 117.76, 105.6], ["M9", 117.76, 111.6], ["M9", 117.76, 117.6],
  ["M9", 74.56, 148.8], ["M9", 74.56, 154.8], ["M9", 74.56, 160.8],
]
sources.VSS = [
  ["M9", 70.96, 19.2], ["M9", 70.96, 25.2], ["M9", 70.96, 31.2],
  ["M9", 27.76, 62.4], ["M9", 27.76, 68.4], ["M9", 27.76, 74.4],
  ["M9", 114.16, 62.4], ["M9", 114.16, 68.4], ["M9", 114.16, 74.4],
  ["M9", 70.96, 105.6], ["M9", 70.96, 111.6], ["M9", 70.96, 117.6],
  ["M9", 27.76, 148.8], ["M9", 27.76, 154.8], ["M9", 27.76, 160.8],
  ["M9", 114.16, 148.8], ["M9", 114.16, 154.8], ["M9", 114.16, 160.8],
]
