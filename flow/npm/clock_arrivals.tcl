source [file join [file dirname [info script]] .. mean_arrival.tcl]

proc npm_slice_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "npm_slice"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc npm_register_clock_pins {{clock clk}} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "npm_slice"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock arrival at the slices' clock pins and at the top's own registers at the slow corner.
proc npm_clock_arrivals {} {
  foreach {group pins} [list slices [npm_slice_clock_pins] registers [npm_register_clock_pins] \
                          control [npm_register_clock_pins ctl_clk]] {
    set times {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend times $arrival
      }
    }
    if {![llength $times]} {
      puts "clock arrivals: $group has no timed clock pin"
      continue
    }
    puts [format "clock arrivals: %-9s %6d pins, mean %.1f, least %.1f, greatest %.1f ps" $group \
        [llength $times] [npm_mean_arrival $pins] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Delays the top's registers or the slices' branch at the clock port until the top's registers
# are clocked as late as the slices' registers: the mean arrival at the slices' clock pins plus
# the slices' own insertion delay, within 10 ps.
proc npm_balance_trees {slice_insertion cell trunk} {
  set block [ord::get_db_block]
  set clock_net [$block findNet clk]
  set step 0.0
  set previous ""
  # the first cell of the slices' branch on the port's net: the trunk, or the delay put before it
  set branch $trunk
  for {set round 0} {$round < 5} {incr round} {
    set gap [expr {[npm_mean_arrival [npm_slice_clock_pins]] + $slice_insertion -
                   [npm_mean_arrival [npm_register_clock_pins]]}]
    puts [format "tree balance: round %d, top registers %.1f ps early" $round $gap]
    if {$previous ne "" && abs($previous - $gap) > 1.0} {
      set step [expr {abs($previous - $gap) / $count}]
    }
    # Another delay cell would leave a greater gap than it closes.
    if {abs($gap) <= 10.0 || ($step > 0 && abs($gap) <= $step / 2.0)} {
      return
    }
    set count [expr {$step > 0 ? max(1, int(round(abs($gap) / $step))) : 1}]
    set net [$block findNet clk]
    if {$gap > 0} {
      # Each load of the top's tree gets its own delay cells, placed at the load. One chain for
      # all of them stood at the first load, next to the port, and drove the wire to the tree's
      # root: one cell delayed the registers by 102 ps in run top-r19, and the balance ended
      # with both sides some 65 ps later than needed. The divider flop and the bypass
      # multiplexer stay on the port's net; the control clock is balanced on its own.
      set index 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $branch &&
            ![string match u_clock/* [[$iterm getInst] getName]]} {
          npm_delay_in_front [list $iterm] $count $cell npm_tree_delay_${round}_top$index
          incr index
        }
      }
    } else {
      set pins [lmap iterm [$branch getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      npm_delay_in_front $pins $count $cell npm_tree_delay_$round
      set branch [$block findInst npm_tree_delay_${round}_0]
    }
    estimate_parasitics -placement
    set previous $gap
  }
  puts "tree balance: not within 10 ps after five rounds"
}

# Delays the control clock behind the bypass multiplexer until the control registers are clocked as
# late as the top's clk registers on average at SS, since the two domains exchange data on timed
# paths. The divider flop stays on the clock port's own net: the control clock is generated at the
# multiplexer, and with both corners in one session its latency up to the divider takes the slow
# corner's value at the fast one too. Delay put ahead of the divider (run top-r7) made the flow
# see the control registers some 130 ps later at FF than one corner alone does, so hold repair
# left the control-to-core paths that miss at FF. Behind the multiplexer the delay is the control
# clock's own network latency, timed at each corner, and it also serves the bypass in test mode.
proc npm_balance_divider {cell mux} {
  set block [ord::get_db_block]
  set root [[$block findInst $mux] findITerm Y]
  set loads {}
  foreach iterm [[$root getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "divider balance: $mux drives no clock pin"
  }
  set step 25.0
  set previous ""
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    set gap [expr {[npm_mean_arrival [npm_register_clock_pins]] -
                   [npm_mean_arrival [npm_register_clock_pins ctl_clk]]}]
    puts [format "divider balance: round %d, control registers %.1f ps early" $round $gap]
    if {$previous ne "" && $count > 0 && abs($previous - $gap) > 1.0} {
      set step [expr {abs($previous - $gap) / $count}]
    }
    if {$gap <= $step / 2.0} {
      return
    }
    set count [expr {max(1, int(round($gap / $step)))}]
    npm_delay_in_front $loads $count $cell npm_divider_delay_$round
    estimate_parasitics -placement
    set previous $gap
  }
}

# Clock pins of the registers under one clock gate: through the tree's buffers and inverters below
# its gated output, down to the first pin that drives nothing on.
proc npm_gate_sinks {gate} {
  lassign [npm_clock_subtree $gate] sinks through
  return [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

# The clock subtree below an instance's outputs, as database objects: the input pins where it ends
# (of registers, clock gates and macros) and the instances that it passes through on the way.
proc npm_clock_subtree {inst} {
  set sinks {}
  set through {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE"} {
        lappend sinks $iterm
      } else {
        lappend through $load
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [list $sinks $through]
}

# The tree builder's clock buffers, not the project's own npm_* cells, as a list of {instance kind}:
# kind "branch" where every load is a buffer, "leaf" where some load is not.
proc npm_tree_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match npm_* [$inst getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    set kind branch
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set kind leaf
        }
      }
    }
    if {$loads > 0} {
      lappend found [list $inst $kind]
    }
  }
  return $found
}

# The top's clk register clock pins by full name, without those behind the bypass multiplexer,
# which are timed on clk too but are balanced as the control clock's (npm_balance_divider).
# Without this, run top-r13 delayed control registers by up to 320 ps and spread the control
# clock's arrivals over 335 ps.
proc npm_clk_domain {} {
  set in_domain [dict create]
  foreach pin [npm_register_clock_pins] {
    dict set in_domain [get_full_name $pin] 1
  }
  foreach pin [npm_register_clock_pins ctl_clk] {
    dict unset in_domain [get_full_name $pin]
  }
  return $in_domain
}

# Delays each clock gate of the top's clk registers until the registers under it are clocked, on
# average at SS, as late as the top's clk registers as a whole, within half a delay cell. The tree
# builder balances gated branches against free ones only coarsely: in run top-r10 a gated branch
# was clocked 186 ps ahead of the register that fed it, and some 10,000 of the 14,466 hold buffers
# went onto scan paths between gated and free registers. The delay cells go in front of the gate's
# clock pin, so the gate's enable latch moves with its registers.
proc npm_balance_gates {cell {rounds 3}} {
  set block [ord::get_db_block]
  set target [npm_mean_arrival [npm_register_clock_pins]]
  set in_domain [npm_clk_domain]
  # the gates whose registers are all clk registers of the top and none the control clock's
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [npm_gate_sinks $inst]
    if {![llength $sinks]} {
      continue
    }
    set outside 0
    foreach pin $sinks {
      if {![dict exists $in_domain [get_full_name $pin]]} {
        incr outside
      }
    }
    if {$outside == 0} {
      dict set gates [$inst getName] [list $inst $sinks 25.0 0 ""]
    }
  }
  puts [format "gate balance: %d clock gates of clk registers, target %.1f ps" [dict size $gates] $target]
  npm_balance_drivers "gate balance" $gates $target $cell $rounds npm_gate_delay
}

# Delays each of the given clock drivers (a dict of name to {instance sinks 25.0 0 ""}) until the
# registers under it are clocked, on average at SS, at the target, within half a delay cell. The
# delay cells go in front of the driver's clock input; the step of one cell is learnt from the
# previous round.
proc npm_balance_drivers {label drivers target cell rounds prefix {min_step 0.0} {max_step 1e9}} {
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    set worst 0.0
    dict for {name entry} $drivers {
      lassign $entry inst sinks step count previous
      set gap [expr {$target - [npm_mean_arrival $sinks]}]
      if {$previous ne "" && $count > 0 && abs($previous - $gap) > 1.0} {
        set step [expr {abs($previous - $gap) / $count}]
      }
      # Others' delay cells move a driver's registers too, so a step learnt from one round can be
      # far off; the leaf balance holds it to a plausible cell delay. Unbounded, it put six cells
      # (+100 ps) in front of one leaf buffer on run top-r33's tree.
      set step [expr {min(max($step, $min_step), $max_step)}]
      set worst [expr {max($worst, $gap)}]
      set count 0
      if {$gap > $step / 2.0} {
        set count [expr {max(1, int(round($gap / $step)))}]
        set clock_pin ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
              ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getNet] getSigType] eq "CLOCK")} {
            set clock_pin $iterm
          }
        }
        if {$clock_pin eq ""} {
          error "$label: $name has no clock pin"
        }
        npm_delay_in_front [list $clock_pin] $count $cell ${prefix}_${round}_[incr ::npm_driver_delays]
        incr added $count
      }
      dict set drivers $name [list $inst $sinks $step $count $gap]
    }
    puts [format "%s: round %d, greatest gap %.1f ps, %d delay cells" $label $round $worst $added]
    if {$added == 0} {
      return
    }
    estimate_parasitics -placement
  }
}

# Delays each leaf buffer of the tree builder, one that drives registers or clock gates of the top's
# clk registers alone, until the registers under it are clocked, on average at SS, as late as those
# of the latest leaf buffer, within half a delay cell, but no later than the given cap (the slices'
# registers, to which the tree balance then brings the top's). Moving the branch buffers into the
# strips and channels (clock_corridors.tcl) lengthens some branches and shortens others, which the
# tree builder had balanced where they stood: on run top-r32's tree database some 2,000 registers
# were 40 to 80 ps ahead of the mean at SS, the earliest under free leaf buffers, and on run
# top-r34's tree, balanced to the mean, the header skid buffer's port registers stayed 65 ps after
# it. The tree balance puts the rest of the gap at the port, so the mean ends where it would.
proc npm_balance_leaves {cell cap {rounds 3}} {
  set in_domain [npm_clk_domain]
  set leaves {}
  foreach entry [npm_tree_buffers] {
    lassign $entry inst kind
    if {$kind ne "leaf"} {
      continue
    }
    # registers, through the clock gates below the buffer
    set sinks {}
    foreach pin [npm_gate_sinks $inst] {
      set sink_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[string match ICG* [[$sink_inst getMaster] getName]]} {
        set sinks [concat $sinks [npm_gate_sinks $sink_inst]]
      } else {
        lappend sinks $pin
      }
    }
    set outside 0
    foreach pin $sinks {
      if {![dict exists $in_domain [get_full_name $pin]]} {
        incr outside
      }
    }
    if {[llength $sinks] && $outside == 0} {
      dict set leaves [$inst getName] [list $inst $sinks 25.0 0 ""]
    }
  }
  set latest 0.0
  dict for {name entry} $leaves {
    set latest [expr {max($latest, [npm_mean_arrival [lindex $entry 1]])}]
  }
  set target [expr {min($latest, $cap)}]
  puts [format "leaf balance: %d leaf buffers of clk registers, latest %.1f ps, cap %.1f ps, target %.1f ps" \
    [dict size $leaves] $latest $cap $target]
  npm_balance_drivers "leaf balance" $leaves $target $cell $rounds npm_leaf_delay 15.0 40.0
}


# Clock gates drive their registers directly. The tree builder gave many clock gates two levels of
# buffers of their own: the latest register of run top-r24's tree, under a gate of the flit skid
# buffer, was clocked 51 ps after its gate's output. A gate whose subtree holds buffers and at most
# max_sinks register clock pins loses the buffers, drives the registers itself and becomes the
# given, stronger cell. On the same placement (scratch trees of run top-r25) this took the top's
# registers from 524.6 to 503.5 ps on average before balancing, and the latest from 607.4 to
# 599.1 ps.
proc npm_collapse_gates {max_sinks master_name} {
  set block [ord::get_db_block]
  set master [npm_find_master $master_name "gate collapse"]
  set collapsed 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq ""} {
      continue
    }
    # the subtree's buffers and the register clock pins below them
    lassign [npm_clock_subtree $inst] sinks buffers
    set other 0
    foreach load $buffers {
      if {![regexp {^BUF} [[$load getMaster] getName]]} {
        incr other
      }
    }
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
        incr other
      }
    }
    if {![llength $buffers] || $other || [llength $sinks] > $max_sinks} {
      continue
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    foreach buffer $buffers {
      set buffer_nets {}
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend buffer_nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $buffer
      foreach net $buffer_nets {
        if {[llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
    $inst swapMaster $master
    incr collapsed
  }
  puts "gate collapse: $collapsed clock gates drive their registers directly, $removed tree buffers removed"
}

# Registers left on a branch net move down to its nearest leaf buffer. The tree builder hung
# u_bist/idle_far[1] on a fifth-level net 92 um from its BUFx24, beside six leaf buffers: 119 ps of
# clock slew at SS and 64 ps earlier than the mean (tree stage on run slice-r18's views).
proc npm_lower_branch_sinks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkbuf_* [$load getName]]} {
        lappend leaves $load
      } elseif {[[$load getMaster] isSequential] && ![string match ICG* [[$load getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {![llength $leaves] || ![llength $registers]} {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set nearest ""
      set best 0
      foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $leaf
          set best $distance
        }
      }
      foreach out [$nearest getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          $iterm disconnect
          $iterm connect [$out getNet]
          incr moved
          break
        }
      }
    }
  }
  puts "branch sinks: $moved register clock pins moved to a leaf buffer"
}
