# Hangs each memory clock pin that pre_cts.tcl took off the clock on the register tree: on the
# input net of the tree buffer nearest to the pin, NPM_SRAM_TAP_LEVELS buffers above the leaves.
# The memory is then clocked ahead of the registers around it, which leaves hold at its inputs
# to the tree instead of to delay buffers (design review R14).
proc npm_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc npm_is_clock_buffer {inst} {
  return [expr {$inst ne "NULL" && [regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]] &&
                ([string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]])}]
}

# whether the buffer hangs on the clock port through buffers alone
proc npm_ungated {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set input [$pin getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    foreach bterm [$input getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set inst [npm_tree_driver $input]
    if {![npm_is_clock_buffer $inst]} {
      return 0
    }
  }
  return 0
}

proc npm_sram_tap {} {
  set block [ord::get_db_block]
  set levels 2
  if {[info exists ::env(NPM_SRAM_TAP_LEVELS)]} {
    set levels $::env(NPM_SRAM_TAP_LEVELS)
  }

  # leaf buffers: tree buffers that drive register clock pins, on a branch that no clock gate cuts
  set leaves {}
  foreach inst [$block getInsts] {
    if {![npm_is_clock_buffer $inst] || ![npm_ungated $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  if {![llength $leaves]} {
    error "sram_tap: no leaf buffer of the register tree"
  }

  set tapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^fake(ram|regfile)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name ni {clk rclk wclk} || [$iterm getNet] ne "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok px py
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      # climb the tree from the leaf
      set tap_buffer $best
      set net ""
      for {set level 0} {$level < $levels} {incr level} {
        set input ""
        foreach pin [$tap_buffer getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set input [$pin getNet]
          }
        }
        if {$input eq ""} {
          error "sram_tap: [$tap_buffer getName] has no input net"
        }
        set net $input
        set parent [npm_tree_driver $net]
        if {![npm_is_clock_buffer $parent]} {
          break
        }
        set tap_buffer $parent
      }
      $iterm connect $net
      puts "sram_tap: [$inst getName]/$name on [$net getName], [expr {$best_distance / 1000.0}] um from leaf [$best getName]"
      incr tapped
    }
  }
  if {$tapped == 0} {
    error "sram_tap: no detached memory clock pin"
  }
}

npm_sram_tap

# The x centres (database units) of the M5 supply straps that cross the core rows.
proc npm_strap_columns {} {
  set block [ord::get_db_block]
  set columns {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
          lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  if {![llength $columns]} {
    error "sram_tap: no M5 strap"
  }
  return [lsort -integer -unique $columns]
}

# A clock buffer at each memory clock pin. The tap nets are upper tree nets that run tens of
# microns, and a memory clock pin loads 25 fF: with global routing's parasitics, run slice-r19's
# memory clock pins saw 56 to 179 ps of slew at SS (161.6 ps at TT after detailed routing, against
# the clock slew limit of 60 ps). A BUFx12f beside each pin took them to 25 to 32 ps on the same
# global route, and moved their arrivals from 277 to 360 ps to 290 to 340 ps. Each buffer stands
# on the strap column nearest the pin outside the memory's halo, level with the pin. Set 3 um
# outside the memory's edge instead, the two buffers of the lower reorder memory went to the ends
# of their rows, on one VSS rail 2.3 um from the next strap via, since the strap pair above the
# halo has no rail below it: sign-off read 0.895% of static drop there, against 0.8% (run
# slice-r21).
proc npm_sram_clock_buffers {cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {2.0 * $dbu}]
  set width [[[ord::get_db] findMaster [get_property $cell name]] getWidth]
  set columns [npm_strap_columns]
  set count 0
  foreach inst [get_cells -hierarchical *] {
    if {![regexp {^fake(ram|regfile)} [get_property $inst ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      # outside the edge that holds the pin, on the nearest strap column clear of the halo
      set box [[sta::sta_to_db_inst $inst] getBBox]
      set right [expr {2 * $x > [$box xMin] + [$box xMax]}]
      set best ""
      foreach column $columns {
        if {$right ? $column - $width / 2 < [$box xMax] + $halo : $column + $width / 2 > [$box xMin] - $halo} {
          continue
        }
        if {$best eq "" || abs($column - $x) < abs($best - $x)} {
          set best $column
        }
      }
      if {$best eq ""} {
        error "sram_tap: no strap column beside [get_full_name $pin]"
      }
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {($best - $width / 2) / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name npm_sram_clock_$count -net_name npm_sram_clock_$count
      incr count
    }
  }
  if {$count == 0} {
    error "sram_tap: no memory clock pin to buffer"
  }
  puts "sram_tap: $count memory clock pins buffered"
}
