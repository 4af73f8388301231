# Port registers clocked near the tree's mean arrival at SS, within a given limit. The port
# budgets count from that mean, and the tree builder left 209 of 1,268 port registers more than
# 47.1 ps from it, up to 81.7 ps late (hdr_q[5], run slice-r12 sign-off). Late registers get a
# branch of their own, and an early one gets delay buffers in front of its clock pin.
source [file join [file dirname [info script]] .. mean_arrival.tcl]

# Registers on the ports' paths, through buffers and logic as sign-off counts them, as database
# instance names. The clock, test_mode and scan_en are left out. The scan inputs and outputs count,
# as sign-off counts them: run slice-r22's sign-off found the lockup latch of one scan input
# 47.2 ps after the mean at SS, against 47.1 ps.
proc npm_port_register_cells {clock_pins} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(clk|test_mode|scan_en)$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $clock_pins [$inst getName]]} {
            dict set found [$inst getName] 1
          } elseif {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential] &&
                    ![dict exists $seen [$inst getName]]} {
            dict set seen [$inst getName] 1
            foreach other [$inst getITerms] {
              if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL" &&
                  [[$other getNet] getSigType] ni {POWER GROUND}} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

proc npm_group_offset {pins mean} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins] - $mean}]
}

# Splits a list of register cells in halves along the longer side of their bounding box until each
# part holds at most max_cells.
proc npm_split_group {cells max_cells} {
  if {[llength $cells] <= $max_cells} {
    return [list $cells]
  }
  set block [ord::get_db_block]
  set points {}
  foreach cell $cells {
    lassign [[$block findInst $cell] getLocation] x y
    lappend points [list $cell $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [npm_split_group [lrange $sorted 0 [expr {$half - 1}]] $max_cells] \
    [npm_split_group [lrange $sorted $half end] $max_cells]]
}

proc npm_centroid {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {double($sum_x) / [llength $insts] / $dbu}] [expr {double($sum_y) / [llength $insts] / $dbu}]]
}

# Each register's clock latency as sign-off takes it for the port budgets: at its active edge,
# midway between early and late, at the slow corner, with the constraints' own library (the SDC
# sources it), in ps by clock pin name, and their mean. The rising edge's late arrival had left run
# slice-r22's lockup latch of scan input 7, a latch open while the clock is low, 22.8 ps after the
# mean here and 47.2 ps after it at sign-off, against 47.1 ps: its falling edge ran 27 ps behind.
proc npm_refresh_latencies {} {
  lassign [::clock_arrival::measure clk] name pins means
  set corner ""
  dict for {key value} $means {
    if {$corner eq "" || $value > [dict get $means $corner]} {
      set corner $key
    }
  }
  set ::npm_latency [dict create]
  dict for {pin corners} $pins {
    dict set ::npm_latency [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  set ::npm_latency_mean [expr {[dict get $means $corner] * 1e12}]
}

proc npm_latency {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::npm_latency $name]} {
    return $::npm_latency_mean
  }
  return [dict get $::npm_latency $name]
}

proc npm_tap_group_offset {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [npm_latency $pin]}]
  }
  return [expr {$sum / [llength $pins] - $::npm_latency_mean}]
}

# Late port registers get a branch of their own from the root of the register tree: groups of at
# most eight behind a tap buffer, taps of one region behind a branch buffer, and delay cells in
# front of each tap until its group sits at the mean. Taps hung on the tree's own upper nets
# loaded them: in run slice-r19 the first-level net that took most of them drove 40 loads, and
# registers that the tap did not move were then clocked up to 80 ps late after global routing.
proc npm_port_clock_tap {limit delay_cell tap_cell root_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
  }
  set registers [npm_port_register_cells $clock_pins]
  set root [$block findNet $root_net]
  if {$root eq "NULL"} {
    error "port clock tap: no net $root_net"
  }

  estimate_parasitics -placement
  npm_refresh_latencies
  set mean $::npm_latency_mean
  set late {}
  foreach cell $registers {
    if {[npm_latency [dict get $clock_pins $cell]] - $mean > $limit / 2} {
      lappend late $cell
    }
  }

  # the database moves first, then the resizer's edits on fresh parasitics
  set groups [npm_split_group $late 8]
  foreach cells $groups {
    foreach cell $cells {
      set iterm [sta::sta_to_db_pin [dict get $clock_pins $cell]]
      $iterm disconnect
      $iterm connect $root
    }
  }
  estimate_parasitics -placement
  set tap_groups [dict create]
  set taps {}
  set count 0
  foreach cells $groups {
    set pins [lmap cell $cells {dict get $clock_pins $cell}]
    insert_buffer -buffer_cell $tap_cell -load_pins $pins \
      -location [npm_centroid [lmap cell $cells {$block findInst $cell}]] \
      -buffer_name npm_port_tap_${count}_ -net_name npm_port_tap_${count}_
    set tap [get_full_name [lindex [get_cells npm_port_tap_${count}_*] 0]]
    dict set tap_groups $tap $pins
    lappend taps $tap
    incr count
  }
  set branches 0
  foreach region [npm_split_group $taps 8] {
    insert_buffer -buffer_cell $tap_cell -load_pins [lmap tap $region {get_pins $tap/A}] \
      -location [npm_centroid [lmap tap $region {$block findInst $tap}]] \
      -buffer_name npm_port_branch_${branches}_ -net_name npm_port_branch_${branches}_
    incr branches
  }

  set padded 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    npm_refresh_latencies
    set early {}
    set late_taps 0
    dict for {tap pins} $tap_groups {
      set offset [npm_tap_group_offset $pins]
      if {$offset < -$limit / 4} {
        lappend early $tap
      } elseif {$offset > $limit / 2} {
        incr late_taps
      }
    }
    foreach tap $early {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $tap/A] \
        -location [npm_centroid [list [$block findInst $tap]]] \
        -buffer_name npm_port_tap_delay_${padded}_ -net_name npm_port_tap_delay_${padded}_
      incr padded
    }
    puts "port clock tap: round $round, [llength $early] taps delayed, $late_taps late"
    if {![llength $early]} {
      break
    }
  }

  # early registers get delay cells of their own
  estimate_parasitics -placement
  npm_refresh_latencies
  set mean $::npm_latency_mean
  set delayed 0
  foreach cell $registers {
    set pin [dict get $clock_pins $cell]
    if {[lsearch -exact $late $cell] >= 0 || $mean - [npm_latency $pin] <= $limit} {
      continue
    }
    # the latency moves with the rising edge's arrival as delay cells go in
    set base [expr {[npm_latency $pin] - [get_property $pin arrival_max_rise]}]
    for {set k 0} {$k < 4 && $mean - ($base + [get_property $pin arrival_max_rise]) > $limit} {incr k} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -location [npm_centroid [list [$block findInst $cell]]] \
        -buffer_name npm_port_clock_delay_${delayed}_ -net_name npm_port_clock_delay_${delayed}_
      incr delayed
    }
  }

  estimate_parasitics -placement
  npm_refresh_latencies
  set mean $::npm_latency_mean
  set worst 0.0
  set over 0
  set slew 0.0
  set outliers {}
  foreach cell $registers {
    set pin [dict get $clock_pins $cell]
    set offset [expr {[npm_latency $pin] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > $limit} {
      incr over
      lappend outliers [list $offset $cell]
    }
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  puts [format "port clock tap: %d port registers, %d on %d taps behind %d branch buffers with %d delay cells, %d delay buffers, mean %.1f ps, worst %.1f ps from it, %d beyond %.1f ps, clock slew up to %.1f ps" \
    [llength $registers] [llength $late] [llength $taps] $branches $padded $delayed $mean $worst $over $limit $slew]
  foreach outlier [lrange [lsort -real -decreasing -index 0 $outliers] 0 9] {
    puts [format "port clock tap: %+.1f ps %s" {*}$outlier]
  }
}
