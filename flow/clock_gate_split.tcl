# Clock gate splitting ahead of the tree. The synthesized netlist has one gate per enable, and a
# wide register (a skid buffer's 256-bit payload) then hangs behind one gate whose own subtree
# spans the register's whole spread. Each gate whose registers are too many or spread too wide
# is copied, the copies share its clock, enable and test enable, and every copy drives one
# placement cluster of the registers from its cluster's centroid.

# Halves a group along its longer side until every group holds at most max_loads registers and
# spans at most max_span um in both directions.
proc npm_split_groups {loads max_loads max_span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign $load iterm x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {max($width, $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $loads] < 2 || ([llength $loads] <= $max_loads && $span <= $max_span)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [npm_split_groups [lrange $sorted 0 [expr {$cut - 1}]] $max_loads $max_span] \
              [npm_split_groups [lrange $sorted $cut end] $max_loads $max_span]]
}

proc npm_split_clock_gates {max_loads {max_span 1e9}} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set split 0
  set copies 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
      }
    }
    set count [llength $loads]
    set groups [npm_split_groups $loads $max_loads $max_span]
    if {[llength $groups] < 2} {
      continue
    }

    # the first cluster stays on the gate itself
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {$index == 0} {
        set copy $gate
      } else {
        set name [$gate getName]_split$index
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block ${name}_gclk]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr copies
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
    incr split
  }
  puts "clock gate split: $split of [llength $gates] gates split into $copies more copies, at most $max_loads registers and $max_span um each"
}
