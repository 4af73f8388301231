# Top level of the notified-put matcher, as the specification sets it.
kind = "block"
kit = "asap7"

# the top's own logic; twice its 14,000-cell estimate
cells = 28000

[limits]
# 3% of the supply at 1.25 times the greater of workload and BIST power is 2.4% at the measured power,
# shared as 1.6% for the top and 0.8% for a slice, since their drops add
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.9411
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# control clock, core clock divided by two
[[timing.clock]]
name = "ctl_clk"
modes = ["func", "bist"]
period_ns = 1.8823
uncertainty_ns = [0.008, 0.028]

# 1149.1 test clock, asynchronous
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# network receive port
[[timing.port]]
name = "net_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

# deposit, ring and counter ports
[[timing.port]]
name = "host_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# AXI4-Lite, on the control clock
[[timing.port]]
name = "axil_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

# one header and one 32-byte flit per cycle
[[goal]]
figure = "bench_payload_gbyte_s"
min = 34.0

[[goal]]
figure = "bench_header_mega_per_s"
min = 1062.5

# header accepted to its first deposit beat, without contention
[[goal]]
figure = "bench_deposit_latency_cycles"
max = 14

# March C- on all 56 memories through the TAP
[[goal]]
figure = "bench_bist_cycles"
max = 49999
