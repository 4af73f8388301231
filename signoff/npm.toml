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

# outputs that the interface fixes (Interface: Deposit writes; Ring writes and counter atomics;
# AXI4-Lite control port)
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY (0)"

[[allow]]
what = "constant_output"
names = ["host_dep_addr[0]", "host_dep_addr[1]", "host_dep_addr[2]", "host_dep_addr[3]", "host_dep_addr[4]", "host_ring_addr[0]", "host_ring_addr[1]", "host_ring_addr[2]", "host_ring_addr[3]", "host_ring_addr[4]"]
reason = "deposit and ring beats are 32-byte lines, so their byte addresses are multiples of 32"

[[allow]]
what = "constant_output"
names = ["host_cnt_addr[0]", "host_cnt_addr[1]", "host_cnt_addr[2]", "host_cnt_addr[3]", "host_cnt_addr[4]", "host_cnt_addr[5]", "host_cnt_addr[6]", "host_cnt_addr[7]", "host_cnt_addr[8]", "host_cnt_addr[9]", "host_cnt_addr[10]", "host_cnt_addr[11]"]
reason = "a stream's counter lies at R + S, the first byte past its ring, and both the ring base R and the ring size S (4096 << code bytes) are multiples of 4 KiB"

[[allow]]
what = "constant_output"
names = ["host_cnt_data[3]", "host_cnt_data[4]", "host_cnt_data[5]", "host_cnt_data[6]", "host_cnt_data[7]", "host_cnt_data[8]", "host_cnt_data[9]", "host_cnt_data[10]", "host_cnt_data[11]", "host_cnt_data[12]", "host_cnt_data[13]", "host_cnt_data[14]", "host_cnt_data[15]", "host_cnt_data[16]", "host_cnt_data[17]", "host_cnt_data[18]", "host_cnt_data[19]", "host_cnt_data[20]", "host_cnt_data[21]", "host_cnt_data[22]", "host_cnt_data[23]", "host_cnt_data[24]", "host_cnt_data[25]", "host_cnt_data[26]", "host_cnt_data[27]", "host_cnt_data[28]", "host_cnt_data[29]", "host_cnt_data[30]", "host_cnt_data[31]", "host_cnt_data[32]", "host_cnt_data[33]", "host_cnt_data[34]", "host_cnt_data[35]", "host_cnt_data[36]", "host_cnt_data[37]", "host_cnt_data[38]", "host_cnt_data[39]", "host_cnt_data[40]", "host_cnt_data[41]", "host_cnt_data[42]", "host_cnt_data[43]", "host_cnt_data[44]", "host_cnt_data[45]", "host_cnt_data[46]", "host_cnt_data[47]", "host_cnt_data[48]", "host_cnt_data[49]", "host_cnt_data[50]", "host_cnt_data[51]", "host_cnt_data[52]", "host_cnt_data[53]", "host_cnt_data[54]", "host_cnt_data[55]", "host_cnt_data[56]", "host_cnt_data[57]", "host_cnt_data[58]", "host_cnt_data[59]", "host_cnt_data[60]", "host_cnt_data[61]", "host_cnt_data[62]", "host_cnt_data[63]"]
reason = "a counter add carries 1 to 4 records in bits 2:0"

[[allow]]
what = "constant_output"
names = ["host_ring_data[57]", "host_ring_data[58]", "host_ring_data[59]", "host_ring_data[60]", "host_ring_data[61]", "host_ring_data[62]", "host_ring_data[63]", "host_ring_data[117]", "host_ring_data[118]", "host_ring_data[119]", "host_ring_data[120]", "host_ring_data[121]", "host_ring_data[122]", "host_ring_data[123]", "host_ring_data[124]", "host_ring_data[125]", "host_ring_data[126]", "host_ring_data[127]", "host_ring_data[185]", "host_ring_data[186]", "host_ring_data[187]", "host_ring_data[188]", "host_ring_data[189]", "host_ring_data[190]", "host_ring_data[191]", "host_ring_data[245]", "host_ring_data[246]", "host_ring_data[247]", "host_ring_data[248]", "host_ring_data[249]", "host_ring_data[250]", "host_ring_data[251]", "host_ring_data[252]", "host_ring_data[253]", "host_ring_data[254]", "host_ring_data[255]"]
reason = "bits 63:57 and 127:117 of each 16-byte record are zero (record layout)"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "the control registers are 32-bit words, and address bits 1:0 are ignored"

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
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "trst_n clears the TAP's registers asynchronously, as IEEE 1149.1 requires, and is not synchronized. tms is high while it rises, so every cleared register takes its reset value again at the next tck edge whenever the release falls (Specification, Clocks, resets and modes)"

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

# Netlist simulation has no cell delays, and the control clock leaves the divider flop. Every flop
# gets 10 ps to its output and the divider flop 1 ps, so that the control clock rises before the
# clk registers of the same edge change and the control registers take their old values, as in the
# timed tree.
[sim]
delay_ps = { "*DF*_ASAP7_75t_*" = 10, "u_clock.divided*" = 1 }

[[mutants.keep]]
module = "npm_clock_divider"
reason = "the divider flop's blocking assignment raises the control clock before the clk registers of the same edge change, as in the timed tree (Specification, Clocks, resets and modes), and Yosys reads it as an ordinary flop, which loses that order"
