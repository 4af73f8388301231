# Mean slow-corner arrival over a list of clock pins, in ps. Shared by the slice's tree stage and
# views (flow/npm_slice) and the top's clock reports (flow/npm).
proc npm_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock arrivals: no timed clock pin"
  }
  return [expr {$sum / $count}]
}
