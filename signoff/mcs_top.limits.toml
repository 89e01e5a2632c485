# Taranto-MCS scheduler plane, one flat level: the specification's limits

kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 cells
cells = 96000

[limits]
# 3% per rail at 1.25 times full-load power; static drop is linear in current,
# so the full-load workload is held to 3 / 1.25 = 2.4%
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5

# core clock: 900 MHz in func, mbist and capture, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# TAP clock, asynchronous to clk
[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["func", "mbist", "shift", "capture"]
uncertainty_ns = [0.008, 0.033]

# enqueue and configuration, north edge
[[timing.port]]
name = ["enq_*"]
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# crossbar configuration and release stream, south edge
[[timing.port]]
name = ["xbar_*", "rel_*"]
modes = ["func", "mbist", "shift", "capture"]
output_ns = [0.0, 0.555]

# TAP, west edge
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan, west edge
[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# neighbours' drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# one matching per eight-cycle slot: 112.5 M cells/s per port at 900 MHz
[[goal]]
figure = "bench_max_slot_cycles"
max = 8

[[goal]]
figure = "port_rate_mcells_per_s"
value = "1000.0 / (period_ns * bench_slot_cycles)"
min = 112.5

# slot start to crossbar configuration
[[goal]]
figure = "bench_max_xbar_latency_cycles"
max = 9

# outline fixed at RTL freeze: a 5:1 rectangle at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 37400
