# The top routes on M1 to M7, and over the slices it has only M7, which runs north-south; the global
# router does not take even that over a slice's interior. So the top's clock runs east-west only in
# the bands (the strips and the central channel) and north-south only in the corridors (the column
# channels and the ends). The tree builder places its branch buffers by geometry, and a net whose
# pins sit at the slices' height in two corridors, or in two bands over slice columns, is routed
# round the slices: on run top-r30's tree, with the clock on M5 to M7, four such nets came out of
# global routing 50 to 70 ps slower than estimated, with 240 to 290 ps of slew at SS. Each branch
# buffer (one that drives only buffers) is moved so that its driver reaches it, and it reaches each
# of its loads, along one band and one corridor: one in a corridor at the slices' height with such a
# pin at that height in another corridor goes into a band, and one in a band over a slice column
# with such a pin in another band over a slice column goes into a corridor, whichever band or
# corridor puts it nearest those pins in sum. With the repeaters below on the long nets that
# remain, the placement estimate then sees the wire that routing will lay.

# the corridors' x spans and the bands' y spans, in database units, from the slices' outlines
proc npm_free_spans {low high spans} {
  set free {}
  set at $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {$a > $at} {
      lappend free [list $at $a]
    }
    set at [expr {max($at, $b)}]
  }
  if {$at < $high} {
    lappend free [list $at $high]
  }
  return $free
}

proc npm_span_index {value spans} {
  set i 0
  foreach span $spans {
    if {$value >= [lindex $span 0] && $value <= [lindex $span 1]} {
      return $i
    }
    incr i
  }
  return -1
}

# The value inside one of the spans, at least margin inside it where the span allows, that puts the
# buffer nearest its pins in sum (Manhattan, the other coordinate fixed); coords are {x y} pairs.
proc npm_best_in_spans {value spans margin pins axis fixed} {
  set best ""
  set best_cost ""
  foreach span $spans {
    lassign $span a b
    set lo [expr {min($a + $margin, ($a + $b) / 2)}]
    set hi [expr {max($b - $margin, ($a + $b) / 2)}]
    set v [expr {min(max($value, $lo), $hi)}]
    set cost 0
    foreach pin $pins {
      lassign $pin px py
      if {$axis eq "x"} {
        set cost [expr {$cost + abs($v - $px) + abs($fixed - $py)}]
      } else {
        set cost [expr {$cost + abs($fixed - $px) + abs($v - $py)}]
      }
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $v
      set best_cost $cost
    }
  }
  return $best
}

proc npm_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the tree builder's branch buffers (npm_tree_buffers, clock_arrivals.tcl)
proc npm_branch_buffers {} {
  set buffers {}
  foreach entry [npm_tree_buffers] {
    lassign $entry inst kind
    if {$kind eq "branch"} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# the corridors' and the bands' spans, from the slices' outlines within the core
proc npm_slice_spans {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "npm_slice"} {
      set box [$inst getBBox]
      lappend xs [list [$box xMin] [$box xMax]]
      lappend ys [list [$box yMin] [$box yMax]]
    }
  }
  if {[llength $xs] == 0} {
    error "clock corridors: no slice instance"
  }
  return [list [npm_free_spans [$core xMin] [$core xMax] $xs] [npm_free_spans [$core yMin] [$core yMax] $ys]]
}

proc npm_tree_to_corridors {} {
  set block [ord::get_db_block]
  lassign [npm_slice_spans] corridors bands
  # two microns inside a corridor or band, where it is that wide
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set moved 0
  set total 0.0
  for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    foreach inst [npm_branch_buffers] {
      lassign [npm_inst_centre $inst] x y
      set band [npm_span_index $y $bands]
      set corridor [npm_span_index $x $corridors]
      if {$band >= 0 && $corridor >= 0} {
        continue
      }
      # The buffer's input comes along an L from its driver, and each load is reached along an L
      # from the buffer. An L runs along a band and a corridor, so two pins at the slices' height
      # in two corridors, or two pins over slice columns in two bands, have none.
      set detour 0
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          # on the input net, only its driver
          if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
            continue
          }
          lassign [npm_inst_centre [$other getInst]] px py
          lappend pins [list $px $py]
          set pband [npm_span_index $py $bands]
          set pcorridor [npm_span_index $px $corridors]
          if {$band < 0 && $pband < 0 && $pcorridor != $corridor} {
            set detour 1
          } elseif {$corridor < 0 && $pcorridor < 0 && $pband != $band} {
            set detour 1
          }
        }
      }
      if {!$detour} {
        continue
      }
      if {$band < 0} {
        set ny [npm_best_in_spans $y $bands $margin $pins y $x]
        set nx $x
      } else {
        set nx [npm_best_in_spans $x $corridors $margin $pins x $y]
        set ny $y
      }
      set box [$inst getBBox]
      $inst setLocation [expr {int($nx - ([$box xMax] - [$box xMin]) / 2)}] \
        [expr {int($ny - ([$box yMax] - [$box yMin]) / 2)}]
      set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double([$block getDbUnitsPerMicron])}]
      puts [format "clock corridors: %s moved %.1f um to (%.1f, %.1f)" [$inst getName] $distance \
        [expr {$nx / double([$block getDbUnitsPerMicron])}] [expr {$ny / double([$block getDbUnitsPerMicron])}]]
      incr moved
      set total [expr {$total + $distance}]
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  puts [format "clock corridors: %d branch buffers moved, %.1f um in all" $moved $total]
  return $moved
}

# A repeater halfway along the path to each load of a branch buffer that lies more than max_span um
# away (Manhattan). The path runs along the buffer's band and then the load's corridor, or along the
# buffer's corridor and then the load's band, so the repeater stands in a band or a corridor.
# After the moves above, on run top-r30's tree, three upper nets of 236 to 320 um saw 172 to 293 ps
# of slew at SS after global routing, against the constraints' 320 ps. Loads within max_span / 2 of
# each other share a repeater.
proc npm_clock_repeaters {max_span master_name} {
  set block [ord::get_db_block]
  set master [npm_find_master $master_name "clock repeaters"]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$max_span * $dbu}]
  lassign [npm_slice_spans] corridors bands
  set added 0
  foreach driver [npm_branch_buffers] {
    lassign [npm_inst_centre $driver] dx dy
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [npm_inst_centre [$iterm getInst]] x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far $iterm
      }
    }
    set groups {}
    foreach iterm $far {
      lassign [npm_inst_centre [$iterm getInst]] x y
      set placed 0
      for {set k 0} {$k < [llength $groups]} {incr k} {
        lassign [npm_inst_centre [[lindex $groups $k 0] getInst]] gx gy
        if {abs($x - $gx) + abs($y - $gy) <= $limit / 2} {
          lset groups $k [concat [lindex $groups $k] [list $iterm]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $iterm]
      }
    }
    set driver_band [expr {[npm_span_index $dy $bands] >= 0}]
    set driver_corridor [expr {[npm_span_index $dx $corridors] >= 0}]
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [npm_inst_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set tx [expr {$sum_x / [llength $group]}]
      set ty [expr {$sum_y / [llength $group]}]
      set half [expr {(abs($tx - $dx) + abs($ty - $dy)) / 2}]
      # along the driver's band and then the load's corridor, or along the driver's corridor and
      # then the load's band
      set load_corridor [expr {[npm_span_index $tx $corridors] >= 0}]
      set horizontal_first [expr {$driver_band && ($load_corridor || !$driver_corridor)}]
      if {$horizontal_first} {
        set run [expr {abs($tx - $dx)}]
        if {$half <= $run} {
          set x [expr {$dx + ($tx > $dx ? $half : -$half)}]
          set y $dy
        } else {
          set x $tx
          set y [expr {$dy + ($ty > $dy ? 1 : -1) * ($half - $run)}]
        }
      } else {
        set run [expr {abs($ty - $dy)}]
        if {$half <= $run} {
          set x $dx
          set y [expr {$dy + ($ty > $dy ? $half : -$half)}]
        } else {
          set x [expr {$dx + ($tx > $dx ? 1 : -1) * ($half - $run)}]
          set y $ty
        }
      }
      set output [npm_buffer npm_clock_repeater_$added $master $x $y $net]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      puts [format "clock repeaters: %s at (%.1f, %.1f) for %d loads of %s" npm_clock_repeater_$added \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $group] [$net getName]]
      incr added
    }
  }
  puts "clock repeaters: $added added"
  return $added
}
