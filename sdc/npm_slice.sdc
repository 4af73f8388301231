source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture bist}} {
  error "npm_slice.sdc: unknown mode $mode"
}

# core clock
set period 941.1
if {$mode eq "shift"} {
  set period 10000.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode pins
set test_mode [expr {$mode in {shift capture} ? 1 : 0}]
set scan_en [expr {$mode eq "shift" ? 1 : 0}]
set bist_en [expr {$mode eq "bist" ? 1 : 0}]
set free_test_pins [expr {[info exists ::env(NPM_FREE_TEST_PINS)] && $::env(NPM_FREE_TEST_PINS)}]

# test_mode and scan_en are static in each mode and reach the clock gates and scan muxes directly.
# The implementation flow sets NPM_FREE_TEST_PINS and leaves them free instead, so that their
# fanout is buffered and the shift paths get hold repair.
if {!$free_test_pins} {
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis $scan_en [get_ports scan_en]
}

# bist_en is static in each mode. It is registered at the boundary like every other input, so the
# register's output carries the constant too, where it selects between the collars and the pipeline.
set_case_analysis $bist_en [get_ports bist_en]

# registers fed by a port, through any port buffers
proc registers_behind {port} {
  set found {}
  set nets [get_nets $port]
  while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[string match */D [get_full_name $pin]]} {
        lappend found $cell
      }
    }
    set nets $next
  }
  return $found
}
foreach register [registers_behind bist_en] {
  foreach output [get_pins -of_objects $register -filter "direction == output"] {
    set value [expr {[string match */QN [get_full_name $output]] ? !$bist_en : $bist_en}]
    # the registered bist_en, inverted on a QN output
    set_case_analysis $value $output
  }
}

# environment
# The slice's timing views are written without the driving cell, which the timing model would
# count into every arc; the top's own cells drive the slice's pins.
if {![info exists ::env(NPM_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their delays and checks carry 10% in each direction.
set memories [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late 1.10 -cell_check $memories

# boundary
# The top registers both sides of every crossing but the merge's, so its flop and the wire to the
# slice edge take half the period and the slice keeps the other half. Minimum delays are zero, which leaves the
# slice to meet hold against its own tree alone.
set half [expr {$period / 2.0}]
set outside [at_mean_arrival clk]

# header and configuration, outer edge
set_input_delay {*}$outside -max $half [get_ports {rst_n hdr_valid hdr_data[*] hdr_put[*] cfg_valid cfg_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n hdr_valid hdr_data[*] hdr_put[*] cfg_valid cfg_data[*]}]
set_output_delay {*}$outside -max $half [get_ports {hdr_credit cfg_rsp_valid cfg_rsp_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {hdr_credit cfg_rsp_valid cfg_rsp_data[*]}]

# done and status, inner edge
set_input_delay {*}$outside -max $half [get_ports {done clear}]
set_input_delay {*}$outside -min 0.0 [get_ports {done clear}]
set_output_delay {*}$outside -max $half [get_ports {ready idle}]
set_output_delay {*}$outside -min 0.0 [get_ports {ready idle}]

# merge, inner edge
# The select points take a command or record in the cycle in which the slice shows it, so the loop
# from the slice's valid flop through the top's selects back to its ready runs in one cycle. The
# slice shows each valid from a flop within 200 ps and registers the take within 300 ps, which
# leaves the top 441 ps for its part of the loop. The data are not in the loop: the record
# queue's read select takes 350 ps of them, and the top's two select points and the lane the rest.
set merge_valid 200.0
set merge_take 300.0
set merge_data 350.0
set_input_delay {*}$outside -max [expr {$period - $merge_take}] [get_ports {cmd_ready rec_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_ready rec_ready}]
set_output_delay {*}$outside -max [expr {$period - $merge_valid}] [get_ports {cmd_valid rec_valid}]
set_output_delay {*}$outside -max [expr {$period - $merge_data}] [get_ports {cmd_data[*] rec_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cmd_valid cmd_data[*] rec_valid rec_data[*]}]

# memory test, outer edge
set_input_delay {*}$outside -max $half [get_ports {bist_valid bist_we bist_bg bist_addr[*] bist_clear}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_valid bist_we bist_bg bist_addr[*] bist_clear}]
set_output_delay {*}$outside -max $half [get_ports {bist_fail[*] bist_fail_mem[*] bist_fail_addr[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*] bist_fail_mem[*] bist_fail_addr[*]}]

# scan control, outer edge, only while the flow leaves it free
# Both are static in every mode, where sign-off holds them by case analysis, so their trees are
# bounded by one shift cycle here and need only their slews repaired.
if {$free_test_pins} {
  set_input_delay {*}$outside -max 0.0 [get_ports {test_mode scan_en}]
  set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
  set_max_delay 10000.0 -from [get_ports {test_mode scan_en}]
}

# scan chains, outer edge
set_input_delay {*}$outside -max $half [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $half [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
