# Port registers clocked near the tree's mean arrival at SS, within a given limit. The port
# budgets count from that mean, and the tree builder left 209 of 1,268 port registers more than
# 47.1 ps from it, up to 81.7 ps late (hdr_q[5], run slice-r12 sign-off). A late register's clock
# pin moves up the tree to the input net of its driver, as long as that brings it nearer the mean;
# an early one gets delay buffers in front of its clock pin.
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

proc npm_port_clock_tap {limit delay_cell} {
  set block [ord::get_db_block]
  set mean [npm_mean_arrival [all_registers -clock_pins]]
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
  }
  set registers [npm_port_register_cells $clock_pins]
  set moved 0
  set delayed 0
  set nets {}
  foreach cell $registers {
    set pin [dict get $clock_pins $cell]
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival - $mean) <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$arrival > $mean} {
      # climb while the driver's input is nearer the mean
      while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1 || ![npm_is_buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]]} {
          break
        }
        set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set upper [get_property $input arrival_max_rise]
        if {abs($upper - $mean) >= abs($arrival - $mean)} {
          break
        }
        lappend nets [$iterm getNet]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net [get_nets -of_objects $input]]
        lappend nets [$iterm getNet]
        set arrival [get_property $pin arrival_max_rise]
        incr moved
      }
    } else {
      lassign [[[ord::get_db_block] findInst $cell] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      for {set k 0} {$k < 4 && $mean - [get_property $pin arrival_max_rise] > $limit} {incr k} {
        set name npm_port_clock_delay_$delayed
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location -buffer_name $name \
          -net_name $name
        foreach new_pin [get_pins -of_objects [get_cells $name*]] {
          lappend nets [[sta::sta_to_db_pin $new_pin] getNet]
        }
        incr delayed
      }
    }
  }
  set worst 0.0
  foreach cell $registers {
    set arrival [get_property [dict get $clock_pins $cell] arrival_max_rise]
    set worst [expr {max($worst, abs($arrival - $mean))}]
  }
  puts [format "port clock tap: %d port registers, %d moves up the tree, %d delay buffers, mean %.1f ps, worst %.1f ps from it" \
    [llength $registers] $moved $delayed $mean $worst]
  return $nets
}
