# Port registers clocked near the tree's mean arrival at SS, within a given limit. The port
# budgets count from that mean, and the tree builder left 209 of 1,268 port registers more than
# 47.1 ps from it, up to 81.7 ps late (hdr_q[5], run slice-r12 sign-off). Late registers move up
# the tree behind a tap buffer of their own, and an early one gets delay buffers in front of its
# clock pin.
source [file join [file dirname [info script]] .. mean_arrival.tcl]

proc npm_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Registers reached from the ports through buffers alone, as database instance names. The clock
# and the scan ports, whose lockup latches have hold delay of their own, are left out.
proc npm_port_register_cells {clock_pins} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(clk|test_mode|scan_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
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
          } elseif {[npm_is_buffer $inst]} {
            foreach other [$inst getITerms] {
              if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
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

proc npm_port_clock_tap {limit delay_cell tap_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
  }
  set registers [npm_port_register_cells $clock_pins]
  set moved 0
  set taps 0
  set padded 0
  set delayed 0
  set tap_groups [dict create]
  set tapped [dict create]

  # A second pass takes the registers that the first pass's taps made late: each tap loads the
  # net above it.
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set mean [npm_mean_arrival [all_registers -clock_pins]]

    # late registers, grouped by their leaf net
    set late [dict create]
    foreach cell $registers {
      set pin [dict get $clock_pins $cell]
      if {![dict exists $tapped $cell] && [get_property $pin arrival_max_rise] - $mean > $limit} {
        dict lappend late [get_full_name [get_nets -of_objects $pin]] $cell
      }
    }

    # A late group climbs the tree while the level above, plus the tap buffer that will drive it,
    # is nearer the mean, and then gets a buffer of its own on that level at its centroid. Registers
    # moved up the tree one by one in run slice-r19 hung 50 clock pins on one third-level net, 53 um
    # from its driver, with 366 ps of clock slew.
    # A tap of 22 header registers spread its registers' arrivals over 50 ps, so a tap takes 8 at most.
    set tap_delay 25.0
    set new_taps {}
    set groups {}
    dict for {net_name cells} $late {
      foreach part [npm_split_group $cells 8] {
        lappend groups $net_name $part
      }
    }
    foreach {net_name cells} $groups {
      set pins [lmap cell $cells {dict get $clock_pins $cell}]
      set arrival [expr {[npm_group_offset $pins $mean] + $mean}]
      set net [get_nets $net_name]
      set target ""
      for {set level 0} {$level < 3} {incr level} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || ![npm_is_buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]]} {
          break
        }
        set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set estimate [expr {[get_property $input arrival_max_rise] + $tap_delay}]
        if {abs($estimate - $mean) >= abs($arrival - $mean)} {
          break
        }
        set net [get_nets -of_objects $input]
        set target $net
        set arrival $estimate
      }
      if {$target eq ""} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $target]
      }
      lappend new_taps $pins [list [expr {double($sum_x) / [llength $pins] / $dbu}] \
        [expr {double($sum_y) / [llength $pins] / $dbu}]]
      foreach cell $cells {
        dict set tapped $cell 1
      }
    }

    # the database moves first, then the resizer's edits on fresh parasitics
    estimate_parasitics -placement
    foreach {pins location} $new_taps {
      insert_buffer -buffer_cell $tap_cell -load_pins $pins -location $location \
        -buffer_name npm_port_tap_${taps}_ -net_name npm_port_tap_${taps}_
      dict set tap_groups [get_full_name [lindex [get_cells npm_port_tap_${taps}_*] 0]] $pins
      incr moved [llength $pins]
      incr taps
    }

    # The tap's own delay was a guess, so each group is measured again with fresh parasitics: a
    # late one takes its tap one level further up, an early one gets a delay cell in front of its
    # tap. From the third-level nets, the header registers' taps were still 60 ps late and one
    # level higher 65 ps early (run slice-r19's tree).
    for {set round 0} {$round < 8} {incr round} {
      estimate_parasitics -placement
      set mean [npm_mean_arrival [all_registers -clock_pins]]
      set early {}
      set late_taps {}
      dict for {tap pins} $tap_groups {
        set offset [npm_group_offset $pins $mean]
        if {$offset < -$limit / 2} {
          lappend early $tap
        } elseif {$offset > $limit / 2} {
          lappend late_taps $tap
        }
      }

      # the resizer's edits first, then the moves in the database
      foreach tap $early {
        lassign [[sta::sta_to_db_inst [get_cells $tap]] getLocation] x y
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $tap/A] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name npm_port_tap_delay_${padded}_ -net_name npm_port_tap_delay_${padded}_
        incr padded
      }
      set climbed 0
      foreach tap $late_taps {
        set input [get_pins $tap/A]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {[llength $driver] != 1 || ![npm_is_buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]] ||
            [string match npm_port_tap_delay_* [get_full_name [get_cells -of_objects $driver]]]} {
          continue
        }
        set upper [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set iterm [sta::sta_to_db_pin $input]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net [get_nets -of_objects $upper]]
        incr climbed
      }
      puts "port clock tap: pass $pass, round $round, [llength $early] taps delayed, $climbed one level up"
      if {![llength $early] && !$climbed} {
        break
      }
    }
  }

  # early registers get delay cells of their own
  estimate_parasitics -placement
  set mean [npm_mean_arrival [all_registers -clock_pins]]
  foreach cell $registers {
    set pin [dict get $clock_pins $cell]
    if {[dict exists $tapped $cell] || $mean - [get_property $pin arrival_max_rise] <= $limit} {
      continue
    }
    lassign [[$block findInst $cell] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set k 0} {$k < 4 && $mean - [get_property $pin arrival_max_rise] > $limit} {incr k} {
      set name npm_port_clock_delay_$delayed
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location -buffer_name $name \
        -net_name $name
      incr delayed
    }
  }

  estimate_parasitics -placement
  set mean [npm_mean_arrival [all_registers -clock_pins]]
  dict for {tap pins} $tap_groups {
    puts [format "port clock tap: %s drives %d registers from %s, %+.1f ps from the mean" $tap [llength $pins] \
      [get_full_name [get_nets -of_objects [get_pins $tap/A]]] [npm_group_offset $pins $mean]]
  }
  set worst 0.0
  set over 0
  set slew 0.0
  set outliers {}
  foreach cell $registers {
    set pin [dict get $clock_pins $cell]
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > $limit} {
      incr over
      lappend outliers [list $offset $cell]
    }
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  puts [format "port clock tap: %d port registers, %d moved onto %d tap buffers with %d delay cells, %d delay buffers, mean %.1f ps, worst %.1f ps from it, %d beyond %.1f ps, clock slew up to %.1f ps" \
    [llength $registers] $moved $taps $padded $delayed $mean $worst $over $limit $slew]
  foreach outlier [lrange [lsort -real -decreasing -index 0 $outliers] 0 9] {
    puts [format "port clock tap: %+.1f ps %s" {*}$outlier]
  }
}
