# Hold margin on the port paths of clk and the control clock, for the repair after global routing
# only; the constraints themselves are unchanged. A port budget counts from the register whose
# clock arrival lies nearest the mean (at_mean_arrival). The flow's session holds both corners and
# picks one register for both, while sign-off reads each corner alone and picks that corner's
# own. On run top-r39's global route, read with the fast corner alone as sign-off reads it, the
# inputs net_pld_data[32] and [36] missed hold by 3.9 and 2.1 ps at the flit skid buffer, which
# the flow's two-corner repair had left with more than its 10 ps margin. Each minimum port delay
# of the stage's constraints is taken here that much harder.
set margin $::env(NPM_PORT_HOLD_MARGIN_PS)
set stream [open $::env(RESULTS_DIR)/4_cts.sdc r]
set count 0
while {[gets $stream line] >= 0} {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(clk|ctl_clk)\}\] -min (.*)$} \
         $line -> kind value clock rest]} {
    set value [expr {$kind eq "input" ? $value - $margin : $value + $margin}]
    eval [list set_${kind}_delay $value -clock [get_clocks $clock] -min] $rest
    incr count
  }
}
close $stream
if {$count == 0} {
  error "port hold margin: no minimum port delay of clk or ctl_clk in 4_cts.sdc"
}
puts "port hold margin: $count minimum port delays taken $margin ps harder"
