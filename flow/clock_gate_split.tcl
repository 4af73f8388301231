# Clock gate splitting ahead of the tree. The synthesized netlist has one gate per enable, and a
# wide register (a skid buffer's 256-bit payload) then hangs behind one gate whose own subtree
# spans the register's whole spread. Each gate with more than max_loads registers is copied, the
# copies share its clock, enable and test enable, and every copy drives one placement cluster of
# the registers from its cluster's centroid.

proc npm_split_groups {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign $load iterm x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set first_groups [expr {$groups / 2}]
  set cut [expr {int(round([llength $sorted] * double($first_groups) / $groups))}]
  return [concat [npm_split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
              [npm_split_groups [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

proc npm_split_clock_gates {max_loads} {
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
    if {$count <= $max_loads} {
      continue
    }
    set groups [npm_split_groups $loads [expr {($count + $max_loads - 1) / $max_loads}]]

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
  puts "clock gate split: $split of [llength $gates] gates split into $copies more copies, at most $max_loads registers each"
}
