# Sign-off settings that every level of mre shares: electrical limits,
# macro models, inserted scan, power window, structure and crossings. Each
# configuration includes this file after the specification's limits of its
# level.

# Electrical limits that the mode SDCs set (set_max_transition, set_max_fanout)
[timing]
max_slew_ns = 0.160
max_fanout = 32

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

# Idle gating
# The workload run again, with a monitor bound into every root clock gate
# that fails on any edge in the idle phase. The main bench may not look
# inside the design, so this check stands apart, and it counts for coverage
# and mutants only.
[[extra_bench]]
top = "mre_tb"
files = ["tb/mre_tb_if.sv", "tb/mre_tb_pkg.sv", "tb/mre_outcome.sv", "tb/mre_model.sv", "tb/mre_scoreboard.sv", "tb/mre_env.sv", "tb/mre_tests.sv", "tb/mre_tb.sv", "tb/mre_idle_gates.sv"]
plusargs = ["+test=workload"]
timescale = "1ns/1ps"

# Power and IR drop
# Power is taken over the workload's full-load phase, in which floods, random
# floods and list walks arrive back to back. The whole run
# would average in the table loading, the drain and the idle phase, and would
# understate the current that the grid must carry.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch of the scan chain that passes from the clk flops to the apb_clk flops"

[[allow]]
what = "unread_input"
names = ["req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]"]
reason = "request bits 95:76 are reserved and not read, as the interface states"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset of the address is ignored"

# The slave captures an access in its setup phase, and apb_pready is a flop
# that can first rise in the access phase, so PENABLE adds nothing it needs.
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts an access on PSEL in the setup phase and never needs PENABLE"

# Crossings
# The APB slave and the table engine talk over a toggle handshake. Each
# toggle, and each side's reset as the other side sees it, passes an mre_sync
# two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_toggle", "u_tables.ack_toggle", "u_core_reset.hold2_n", "u_apb_reset.hold2_n"]
reason = "request and answer toggles, and the core and APB synchronous resets, each through an mre_sync on the receiving clock"

# The held access stays stable from the toggle's flip until the answer, and the
# table engine copies it only on the edge at which it starts the access, which
# needs the synchronized request toggle.
[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_addr", "u_apb.held_wdata"]
to = ["u_tables.command_write", "u_tables.command_addr", "u_tables.command_wdata"]
reason = "held APB access, copied by the core when the synchronized req_toggle starts it"

# The core's answer is held from ack_toggle's flip until the next access, and
# the slave takes it only when the synchronized ack_toggle matches req_toggle.
[[crossing]]
scheme = "qualified"
from = ["u_tables.ack_rdata", "u_tables.ack_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "held core answer, taken by the APB slave when the synchronized ack_toggle answers the access"

# The scan chain that holds the APB flops ends on them, and both SDCs time
# every scan_out against clk. In functional mode the path is bounded by the
# apb_clk to clk set_max_delay, and nothing reads scan_out outside shift. In
# shift mode both clocks come from the tester's one source and are timed
# together.
[[crossing]]
scheme = "other"
from = ["u_apb.*"]
to = ["scan_out"]
modes = ["func", "shift"]
reason = "scan output of the chain that ends on APB flops: no function outside shift, and one clock source during shift"

# Resets
# The port gates are cleared by the raw resets, so that req_ready, the egress
# valids, rel_valid and apb_pready fall before the next edge, as the interface
# requires. Their data is hold1_n, which is still low when the reset is
# released (each reset lasts 4 edges of its clock or more), so the release
# can't leave them metastable.
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
to = ["u_core_reset.port_open", "u_apb_reset.port_open"]
modes = ["func"]
reason = "port gates fall with the raw reset and rise from the synchronized release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "both resets assert asynchronously and release through mre_reset_sync"
modes = ["func"]

# Scan shift
# The lockup latch, open while clk is low, hands the last clk flop of the
# APB chain to its first apb_clk flop half a cycle late. With scan_en free in
# shift mode the crossing check no longer follows scan paths, so no entry
# names the latch. Shift mode's timing, with both clocks from one source, and
# the scan shift simulation through every chain cover that path.
