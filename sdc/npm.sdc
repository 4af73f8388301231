# times in ps, loads in fF
source /opt/signoff/sdc.tcl

if {![info exists SIGNOFF_MODE]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set SIGNOFF_MODE $::env(SIGNOFF_MODE)
  } else {
    set SIGNOFF_MODE func
  }
}
if {$SIGNOFF_MODE ni {func shift capture bist}} {
  error "unknown mode $SIGNOFF_MODE"
}

# core clock
if {$SIGNOFF_MODE eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 941.1
}
create_clock -name clk -period $core_period [get_ports clk]

# test clock
create_clock -name tck -period 20000.0 [get_ports tck]

# control clock
set control_clock_pin [get_pins u_clock/bypass_mux/Y]
if {$SIGNOFF_MODE in {func bist}} {
  # clk divided by two on the bypass mux output; in shift and capture the mux passes clk itself,
  # so the control registers are timed on clk there
  create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 $control_clock_pin
}

set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode pins
switch $SIGNOFF_MODE {
  func    { set mode_values {0 0 0} }
  shift   { set mode_values {1 1 {}} }
  capture { set mode_values {1 0 {}} }
  bist    { set mode_values {0 0 1} }
}
lassign $mode_values test_mode scan_enable bist_enable
# scan_en selects the scan path of every flop. The implementation flow sets NPM_FREE_TEST_PINS and
# leaves it free instead, so that its tree is buffered and the shift paths get hold repair.
set free_test_pins [expr {[info exists ::env(NPM_FREE_TEST_PINS)] && $::env(NPM_FREE_TEST_PINS)}]
# test_mode selects the control clock bypass and the test behaviour of every block. The flow holds
# only the bypass's own pins, so that the port is buffered like any other input: held at the port,
# its net to the eight slices and the clock divider was left unbuffered, 189 fF with up to 4.1 ns
# of slew at the slices' pins (run top-r21 sign-off).
if {$free_test_pins} {
  set_case_analysis $test_mode [get_pins {u_clock/bypass_select/A u_clock/bypass_mux/A2}]
} else {
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis $scan_enable [get_ports scan_en]
}

# The BIST enable is a TAP register bit synchronized into clk. Its synchronized copy may have only
# an inverted output.
set bist_enable_flop {u_bist/enable_sync/out$_DFF_P_}
if {$bist_enable ne {}} {
  set bist_enable_pin [get_pins -quiet $bist_enable_flop/Q]
  set bist_enable_value $bist_enable
  if {[llength $bist_enable_pin] == 0} {
    set bist_enable_pin [get_pins $bist_enable_flop/QN]
    set bist_enable_value [expr {!$bist_enable}]
  }
  # func and bist hold the synchronized BIST enable, which steers the slices' memory ports
  set_case_analysis $bist_enable_value $bist_enable_pin
}

# neighbouring blocks
set port_driver BUFx4_ASAP7_75t_R
set port_load 4.0
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# The slices' views carry no slew or load limit on their outputs, so without a design limit the
# flow left 380 um nets from slice outputs to the top's ports unbuffered (2.7 ns of slew in run
# top-r2). 320 ps is the cell libraries' own default.
set_max_transition 320.0 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set srams [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $srams] > 0} {
  # typical-only views
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

set core_arrival [at_mean_arrival clk]

# network receive port
set net_inputs [get_ports -filter "direction == input" net_*]
set net_outputs [get_ports -filter "direction == output" net_*]
set_input_delay {*}$core_arrival -max 420.0 $net_inputs
set_input_delay {*}$core_arrival -min 0.0 $net_inputs
set_output_delay {*}$core_arrival -max 420.0 $net_outputs
set_output_delay {*}$core_arrival -min 0.0 $net_outputs

# host write ports and counter atomics
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core_arrival -max 470.0 $host_inputs
set_input_delay {*}$core_arrival -min 0.0 $host_inputs
set_output_delay {*}$core_arrival -max 470.0 $host_outputs
set_output_delay {*}$core_arrival -min 0.0 $host_outputs

# control port; in shift and capture it runs on clk with the host ports' budget
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
if {$SIGNOFF_MODE in {func bist}} {
  set control_arrival [at_mean_arrival ctl_clk]
  set control_budget 750.0
} else {
  set control_arrival $core_arrival
  set control_budget 470.0
}
set_input_delay {*}$control_arrival -max $control_budget $axil_inputs
set_input_delay {*}$control_arrival -min 0.0 $axil_inputs
set_output_delay {*}$control_arrival -max $control_budget $axil_outputs
set_output_delay {*}$control_arrival -min 0.0 $axil_outputs

# scan_en and test_mode are static in every mode, where sign-off holds them by case analysis, so
# while the flow leaves them free their trees are bounded by one shift cycle and need only their
# slews repaired.
if {$free_test_pins} {
  set_input_delay {*}$core_arrival -max 0.0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_en test_mode}]
  set_max_delay 10000.0 -from [get_ports {scan_en test_mode}]
  # test_mode has no shift path to keep, and a hold repair of its paths only adds buffers
  set_false_path -hold -from [get_ports test_mode]
}

# control phase, a flop on clk
set_output_delay {*}$core_arrival -max 470.0 [get_ports ctl_phase]
set_output_delay {*}$core_arrival -min 0.0 [get_ports ctl_phase]

# scan chains, timed on clk in every mode
set_input_delay {*}$core_arrival -max 470.0 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 470.0 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out*]

# Scan hops into the slices carry no value outside shift. With scan_en at 0, a slice's scan input
# reaches only its lockup latch, whose output reaches only the scan input of a flop that then takes
# its data input (the chain check proves both on the routed slice). A hop from the far row or from
# the top's segment is up to 700 um long against the latch's half cycle, and shift times it at
# 10 ns. While the flow leaves scan_en free, only setup is left out, so that shift keeps its hold
# repair.
# Until the chains are stitched after placement, the scan inputs are tied and no path reaches them.
set hop_pins [get_pins u_slice*/scan_in*]
set hops_stitched 0
foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $hop_pins] -filter "direction==output"] {
  if {![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    set hops_stitched 1
  }
}
if {$SIGNOFF_MODE ne "shift" && $hops_stitched} {
  if {$free_test_pins} {
    set_false_path -setup -to $hop_pins
  } else {
    set_false_path -to $hop_pins
  }
}

# test access port; tdo and the update registers change on the falling edge of tck
# Like every other budget, half a test clock period counts from the mean arrival of tck at its
# registers: counted from the pin, the budgets stood 0.11 ns off at SS (run top-r21 sign-off).
set tck_arrival [at_mean_arrival tck]
set_input_delay {*}$tck_arrival -max 5000.0 [get_ports {tms tdi}]
set_input_delay {*}$tck_arrival -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_arrival -max 5000.0 [get_ports tdo]
set_output_delay {*}$tck_arrival -min 0.0 [get_ports tdo]

# resets
# The core and control resets are asserted asynchronously into their synchronizers, and only the
# synchronized release reaches the logic. The wire is bounded to one core period and has no hold
# check.
set_max_delay 941.1 -ignore_clock_latency -from [get_ports rst_n]
# rst_n, asynchronous assertion as above
set_false_path -hold -from [get_ports rst_n]
# ctl_rst_n, asynchronous assertion as above
set_max_delay 941.1 -ignore_clock_latency -from [get_ports ctl_rst_n]
# ctl_rst_n, asynchronous assertion as above
set_false_path -hold -from [get_ports ctl_rst_n]
# trst_n clears the TAP's registers directly and is not synchronized. Its release needs no
# recovery or removal margin against tck, because tms is high while it rises and every cleared
# register takes its reset value again at the next edge. The wire is bounded as above.
set_max_delay 941.1 -ignore_clock_latency -from [get_ports trst_n]
# trst_n, release untimed against tck as above
set_false_path -hold -from [get_ports trst_n]

# test clock crossings
# The BIST enable and start bits enter clk through two-flop synchronizers. The crossing is bounded
# to one core period in place of the unrelated edges, and has no hold check.
set_max_delay 941.1 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# BIST enable and start, synchronized as above
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The BIST status enters tck through two-flop synchronizers, bounded in the same way.
set_max_delay 941.1 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# BIST status, synchronized as above
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
