# The top's clk registers on port paths, clocked near the mean arrival at SS. The port budgets
# count from that mean. After the gate balance (npm_balance_gates), the tree stage of run top-r29
# left the port registers of whole clock drivers apart from it: gates of the skid buffers 25 to
# 36 ps late, since a gate's delay cells come in steps of some 39 ps, and free leaf buffers of the
# header counters, which no balance reaches, 27 to 56 ps early. Global routing then took them to
# 56.6 ps late and 53.8 ps early, against the limit of 47.1 ps. Each clock driver of port
# registers is therefore balanced on its port registers alone: an early gate gets delay cells in
# front of its clock input, the early port registers of a buffer get delay cells of their own,
# and a late gate loses a delay cell of the gate balance (npm_port_clock_earlier). The control
# clock's registers are balanced to their own mean (npm_balance_divider) and are left alone.
# Latencies are taken as sign-off takes them for the port budgets (npm_refresh_latencies, the
# slice's tap): at each register's active edge, midway between early and late.
source [file join [file dirname [info script]] .. npm_slice port_clock_tap.tcl]

# clk register clock pins of the top itself, by database instance name, without the control
# clock's registers, which all_registers -clock clk also returns
proc npm_top_clk_register_pins {} {
  set pins [dict create]
  foreach pin [npm_register_clock_pins] {
    dict set pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
  }
  foreach pin [npm_register_clock_pins ctl_clk] {
    dict unset pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  }
  return $pins
}

# the input pin of a clock driver that the clock enters by
proc npm_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getNet] getSigType] eq "CLOCK")} {
      return $iterm
    }
  }
  error "port clock balance: no clock input on [$inst getName]"
}

# Clocks a late gate earlier by the delay cell that the gate balance put in front of it, unless
# that takes its registers more than limit early. A driver without such a cell is left: in a trial
# on run top-r29's tree database, gates of the flit skid buffer clocked from the net above their
# leaf buffer loaded it to 81 ps of slew. Returns 1 if it moved the gate.
proc npm_port_clock_earlier {inst offset cell_delay limit} {
  if {![string match ICG* [[$inst getMaster] getName]] || $offset - $cell_delay < -$limit} {
    return 0
  }
  set input [npm_clock_input $inst]
  if {[llength [[$input getNet] getITerms]] != 2} {
    return 0
  }
  set delay ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match npm_*delay* [[$iterm getInst] getName]]} {
      set delay [$iterm getInst]
    }
  }
  if {$delay eq ""} {
    return 0
  }
  set output [$input getNet]
  set ahead [npm_clock_input $delay]
  set net [$ahead getNet]
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  $input connect $net
  return 1
}

# Moves every clock driver of port registers whose port registers sit more than limit (ps) from
# the mean, over up to three rounds.
proc npm_top_port_clock_balance {limit cell} {
  set clock_pins [npm_top_clk_register_pins]
  set registers [npm_port_register_cells $clock_pins]
  set drivers [dict create]
  foreach name $registers {
    set iterm [sta::sta_to_db_pin [dict get $clock_pins $name]]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict lappend drivers [[$other getInst] getName] [dict get $clock_pins $name]
      }
    }
  }
  set block [ord::get_db_block]
  # per driver: the offset and the cells added in the last round that delayed it, from which
  # the next round learns the delay of one cell
  set last [dict create]
  set size [dict create]
  set delayed 0
  set removed 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    npm_refresh_latencies
    set mean $::npm_latency_mean
    set moved 0
    dict for {name pins} $drivers {
      set inst [$block findInst $name]
      set offset [npm_tap_group_offset $pins]
      if {[dict exists $last $name]} {
        lassign [dict get $last $name] previous count
        if {abs($previous - $offset) > 1.0} {
          dict set size $name [expr {abs($previous - $offset) / abs($count)}]
        }
        dict unset last $name
      }
      set cell_delay [expr {[dict exists $size $name] ? [dict get $size $name] : 30.0}]
      if {$offset < -$limit} {
        set count [expr {max(1, int(round(-$offset / $cell_delay)))}]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          npm_delay_in_front [list [npm_clock_input $inst]] $count $cell npm_port_clock_delay_${round}_[incr ::npm_port_clock_delays]
          incr delayed $count
        } else {
          # A buffer may drive clock gates as well, whose registers would move with it: the
          # delay cells go in front of its port registers alone, eight to a chain.
          set cells [lmap pin $pins {[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName}]
          foreach group [npm_split_group $cells 8] {
            set iterms [lmap name $group {sta::sta_to_db_pin [dict get $clock_pins $name]}]
            npm_delay_in_front $iterms $count $cell npm_port_clock_delay_${round}_[incr ::npm_port_clock_delays]
            incr delayed $count
          }
        }
        incr moved
        dict set last $name [list $offset $count]
      } elseif {$offset > $limit} {
        if {[npm_port_clock_earlier $inst $offset $cell_delay $limit]} {
          incr removed
          incr moved
        }
      }
    }
    puts [format "port clock balance: round %d, mean %.1f ps, %d drivers moved, %d delay cells added and %d removed in all" \
      $round $mean $moved $delayed $removed]
    if {$moved == 0} {
      break
    }
  }
  estimate_parasitics -placement
  npm_refresh_latencies
  set mean $::npm_latency_mean
  set offsets [lmap pin [concat {*}[dict values $drivers]] {expr {[npm_latency $pin] - $mean}}]
  set over [llength [lmap offset $offsets {expr {abs($offset) > $limit ? 1 : [continue]}}]]
  puts [format "port clock balance: %d port registers on %d clock drivers, mean %.1f ps, from %+.1f to %+.1f ps about it, %d beyond %.1f ps" \
    [llength $offsets] [dict size $drivers] $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $over $limit]
}
