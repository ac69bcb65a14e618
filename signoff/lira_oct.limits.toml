# Lira-OCT sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 48000                     # about 48,000 placed cells with two pipes

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "M7"                  # seven-metal stack: nothing on V7, M8, V8 or M9
top_supply_layer = "M7"           # supply enters at M7 feed points

# Clocks: 800 MHz core, 100 MHz ring, both shifted at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# West: operations in and stamped operations out
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# East: acknowledgments from the receive parser
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# South: completions with credit return
[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# North: register ring and node strap, on clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# North: scan data in shift, with the ring's 4 ns budget
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and test controls
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SRAM power for IR, estimated at 800 MHz
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_32x46 = 1.0

# Throughput with streams spread evenly (two pipes: 667 and 1000 per 1,000 cycles)
[[goal]]
figure = "bench_ack_per_kcycle"
min = 660

[[goal]]
figure = "bench_op_per_kcycle"
min = 990

# Acknowledgment in to completion out, without contention
[[goal]]
figure = "bench_ack_latency_cycles"
max = 11

# Outline fixed at RTL freeze: 3:2 die at 52% starting utilization, from the
# 16,408 um2 of macros and placed cells (scan flops and taps included) that the
# frozen RTL gives at the start of placement. The band is 51.5% to 52.5%.
[[goal]]
figure = "die_area_um2"
min = 32050
max = 32660
