# Combahee-CLU stage-2 cluster builder, one flat level
kind = "block"
kit = "asap7"

# planned about 50,000 instances; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed macro power
[power]
macro_mw = { fakeram7_128x64 = 1.2, fakeregfile_64x64 = 1.5 }

# core clock, 900 MHz in function
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# core clock in scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous, 100 MHz
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# stage-1 streams from the deserializers at the die edge
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.6]

# cluster records
[[timing.port]]
name = "cl_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# halo to the abutted north and south sectors
[[timing.port]]
name = "halo_*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

# APB, 40% of the 10 ns period each way
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# one event per 384 cycles, sustained
[[goal]]
figure = "bench_event_cycles"
max = 384

# last input word of an event to its last cluster
[[goal]]
figure = "bench_event_latency_cycles"
max = 448

# outline at RTL freeze: 52% starting utilization, east-west 1.6 times north-south,
# with room for the rounding of the die to rows and sites
[[goal]]
figure = "die_area_um2"
max = 32900
