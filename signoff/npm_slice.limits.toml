# One slice of the notified-put matcher, hardened eight times, as the specification sets it.
kind = "block"
kit = "asap7"

# twice the 26,000-cell estimate
cells = 52000

[limits]
# the slice's share of the 3% limit at 1.25 times power (see the top level)
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# memory power for the drop analysis
[power]
macro_mw = { fakeram7_256x34 = 4.0, fakeram_256x64 = 4.0, fakeregfile_128x64 = 5.0 }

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
