# Umangite-MRE compact derivative: the specification's limits for the block
# mre_compact. It keeps the function, clock, port budgets and targets of mre
# on a smaller outline. Paths and lists that follow the implementation belong
# in signoff/mre_compact.toml.

kind = "block"
kit = "asap7"

# Planned size: about 48,000 placed instances. Synthesis settings alone move the
# count by half, so this bound is twice the estimate.
cells = 96000

[limits]
ir_drop_pct = 3

# Signals route on M1 to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The IR analysis uses these macro powers, in mW for each instance.
[power.macro_mw]
fakeram7_2048x39 = 3.0
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.5
fakeregfile_64x64 = 1.0
fakeregfile_128x64 = 1.0

# The longest bound on a crossing or an asynchronous input: one core period.
[timing]
max_delay_ns = 1.111

# Core clock 900 MHz at SS, 0.63 V, 100 C; APB 100 MHz, asynchronous to the core.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift runs every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Request bus, west edge.
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Policer updates, west edge.
[[timing.port]]
name = ["pol_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Egress links and their credits, east edge.
[[timing.port]]
name = ["eg0_*", "eg1_*", "eg2_*", "eg3_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Release to the buffer manager, north edge.
[[timing.port]]
name = ["rel_*"]
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB, north edge, timed against apb_clk.
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every other port in functional mode: clocks, resets and the scan ports.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port during scan shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and latency, from the workload run of the testbench.
[[goal]]
figure = "bench_request_rate"
min = 1.0

[[goal]]
figure = "bench_copy_rate"
min = 2.0

[[goal]]
figure = "bench_node_rate"
min = 1.0

[[goal]]
figure = "bench_first_copy_latency"
max = 10

# Outline: 80% of mre's die (31,526 um2), the slot that the derivative chip
# gives the engine.
[[goal]]
figure = "die_area_um2"
max = 25221
