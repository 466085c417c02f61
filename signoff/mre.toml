# Sign-off of the block mre. The specification's limits are in the included file.
include = "signoff/mre.limits.toml"
design = "design.json"

[files]
synth = "build/mre/synth/mre.v"
def = "build/mre/final/mre.def"
gds = "build/mre/final/mre.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

# Our own models: the kit's register-file models have other ports, and its SRAM
# models OR a write into the old word.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "both resets assert asynchronously and release through mre_reset_sync"
modes = ["func"]
