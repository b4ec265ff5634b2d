# eqm: event queue manager, limits of the specification
kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 3                     # static drop per rail

[[corner]]
name = "SS"                         # 0.63 V, 100 C
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# clocks
[[timing.clock]]
name           = "clk"              # core, 860.16 MHz
modes          = ["func"]
period_ns      = 1.162574
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "aclk"             # AXI4-Lite, 430.08 MHz, divided from the core clock
modes          = ["func"]
period_ns      = 2.325149
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"                # scan shift, 100 MHz
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets, from the mean clock arrival at the registers
[[timing.port]]
name      = "prod_*"
modes     = ["func"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name      = "cons_*"
modes     = ["func"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name      = "irq*"
modes     = ["func"]
output_ns = [0.0, 0.465]

[[timing.port]]
name      = "doorbell_*"
modes     = ["func"]
output_ns = [0.0, 0.465]

[[timing.port]]
name      = "s_axi_*"               # against aclk
modes     = ["func"]
input_ns  = [0.0, 1.163]
output_ns = [0.0, 1.163]

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram7_256x32 = 2.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_enqueue_rate"       # enqueues per cycle, sustained workload
min    = 0.9
[[goal]]
figure = "bench_dequeue_rate"       # dequeued events per cycle, sustained workload
min    = 0.9
[[goal]]
figure = "bench_doorbell_latency"   # cycles, uncontended enqueue to an empty queue
max    = 6
[[goal]]
figure = "bench_first_event_latency" # cycles, uncontended request to first event
max    = 6
[[goal]]
figure = "bench_batch_cycles_per_event" # cycles per event, one batch from one queue
max    = 2.0

# outline, fixed at RTL freeze: the L's bounding box, 217.728 x 136.080 um
[[goal]]
figure = "die_area_um2"
max    = 29629
