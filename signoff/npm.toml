include = ["signoff/npm.limits.toml", "signoff/npm_bumps.toml"]
design = "design.json"

# the slice views that the top is timed with: the routed slice's, or its placement's in CI's
# early check (-D views=place)
[vars]
views = "final"

[files]
synth = "build/npm/synth.v"
odb = "build/npm/final.odb"
gds = "build/npm/final.gds"

# Scan is stitched after placement: the chains, the lockup latches and the scan enable's
# connections are not in the synthesized netlist.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock branch (Test, scan chains)"

# asynchronous crossings (Specification, Clocks, resets and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.status", "u_tap.bist_start", "u_tap.control[0]"]
reason = "the BIST enable bit and start toggle enter clk, and the BIST status register enters tck, each through a two-flop synchronizer; the status's done bit rises after the other fields have settled"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset.held", "u_tap_reset.meta"]
reason = "the TAP reset is asserted asynchronously on a two-stage synchronizer on tck and released through it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta", "u_divider_reset.held", "u_divider_reset.meta"]
reason = "the core reset is asserted asynchronously on two-stage synchronizers on clk (the core's and the divider's) and released through them"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_control_request.held", "u_control_request.meta", "u_divider_reset.held", "u_divider_reset.meta"]
reason = "the control reset is asserted asynchronously on two-stage synchronizers on clk (the control reset request and the divider's) and released through them"

# modes, one constraint file read with the mode's name
[[mode]]
name = "func"
sdc = ["sdc/npm.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/npm.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["sdc/npm.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "bist"
sdc = ["sdc/npm.sdc"]
vars = { SIGNOFF_MODE = "bist" }

# ports the specification's budgets leave out: the phase output is budgeted like a host output,
# and the TAP gives half a test-clock period to the board
[[timing.port]]
name = "ctl_phase"
output_ns = [0.0, 0.47]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tms"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 5.0]

# The scan ports run on clk in every mode with the host ports' budget, as the constraints set them.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.47]

# in scan shift and capture the same budgets hold, and the AXI4-Lite port runs on clk through the
# bypass, with the host ports' budget
[[timing.port]]
name = "net_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "host_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "axil_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# drivers and loads of the neighbouring blocks
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# memories: the kit's views, with the project's own behavioural models
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# the hardened slice: its routed layout and the views written from it
[[macro]]
name = "npm_slice"
lef = "build/npm_slice/views/$views/npm_slice.lef"
gds = "build/npm_slice/final.gds"
lib = { slow = "build/npm_slice/views/$views/npm_slice_slow.lib", fast = "build/npm_slice/views/$views/npm_slice_fast.lib", typical = "build/npm_slice/views/$views/npm_slice_typical.lib" }
