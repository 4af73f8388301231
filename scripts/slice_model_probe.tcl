# How OpenSTA applies the slice timing view's clock tree arcs (min_clock_tree_path and
# max_clock_tree_path) at a crossing into and out of the slice. A launch flop drives scan_in[0] and
# a capture flop takes scan_out[0]; the slice's clock pin and the flops' clock pins are reached by
# buffer chains of different lengths. The script reports the four checks twice: with ideal clocks
# and latencies set on the pins (PROBE_MODE ideal, as the top's placement times them before its
# tree), and with propagated clocks through the buffers (PROBE_MODE propagated, as after the tree
# and at sign-off).
#   PROBE_VIEW     the slice's timing view (Liberty)
#   PROBE_KIT      the cell libraries of the same corner
#   PROBE_WORK     a folder for the generated netlist
#   PROBE_MODE     ideal or propagated
# usage: sta -no_splash -exit scripts/slice_model_probe.tcl
foreach name {PROBE_VIEW PROBE_KIT PROBE_WORK PROBE_MODE} {
  if {![info exists ::env($name)]} {
    error "slice model probe: $name is not set"
  }
}
set slice_buffers 3
set flop_buffers 10
file mkdir $::env(PROBE_WORK)
set netlist [file join $::env(PROBE_WORK) probe.v]
set stream [open $netlist w]
puts $stream "module probe (clk, d, q);"
puts $stream "  input clk, d;"
puts $stream "  output q;"
puts $stream "  wire \[15:0\] si;"
puts $stream "  wire \[15:0\] so;"
puts $stream "  wire qn_launch, qn_capture;"
for {set i 0} {$i <= $flop_buffers} {incr i} {
  puts $stream "  wire cs$i, cf$i;"
}
puts $stream "  assign cs0 = clk;"
puts $stream "  assign cf0 = clk;"
for {set i 0} {$i < $slice_buffers} {incr i} {
  puts $stream "  BUFx4_ASAP7_75t_R bs$i (.A(cs$i), .Y(cs[expr {$i + 1}]));"
}
for {set i 0} {$i < $flop_buffers} {incr i} {
  puts $stream "  BUFx4_ASAP7_75t_R bf$i (.A(cf$i), .Y(cf[expr {$i + 1}]));"
}
puts $stream "  DFFHQNx1_ASAP7_75t_R launch (.CLK(cf$flop_buffers), .D(d), .QN(qn_launch));"
puts $stream "  assign si = {15'b0, qn_launch};"
puts $stream "  npm_slice u_slice (.clk(cs$slice_buffers), .scan_in(si), .scan_out(so));"
puts $stream "  DFFHQNx1_ASAP7_75t_R capture (.CLK(cf$flop_buffers), .D(so\[0\]), .QN(qn_capture));"
puts $stream "  assign q = qn_capture;"
puts $stream "endmodule"
close $stream

foreach library $::env(PROBE_KIT) {
  read_liberty $library
}
read_liberty $::env(PROBE_VIEW)
read_verilog $netlist
link_design probe
create_clock -name clk -period 941.1 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
switch $::env(PROBE_MODE) {
  ideal {
    set_clock_latency 350 [get_pins u_slice/clk]
    set_clock_latency 700 [get_pins {launch/CLK capture/CLK}]
  }
  propagated {
    set_propagated_clock [all_clocks]
  }
  default {
    error "slice model probe: PROBE_MODE is ideal or propagated"
  }
}
foreach {kind through} {max {-through scan_in} min {-through scan_in}
                        max {-from scan_out} min {-from scan_out}} {
  lassign $through option pin
  report_checks -path_delay $kind $option [get_pins "u_slice/${pin}\[0\]"] -format full_clock_expanded -digits 1
}
# propagated arrivals, after the reports, which update timing
if {$::env(PROBE_MODE) eq "propagated"} {
  foreach pin {u_slice/clk launch/CLK capture/CLK} {
    puts [format "probe: clock arrival at %s %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
  }
}
