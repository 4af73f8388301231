# Slice port registers beside their slice's pins, after global placement.
#
# Each slice drives 264 record and command bits into the central channel, each into the three entry
# registers of its port (npm_slice_port). Global placement of run top-r10 put those registers on
# average 55 um east or west of the pin that feeds them, and global routing then overflowed in the
# channel on these nets and on the select logic beside them. Here the registers of each slice are
# set in the half of the channel next to that slice, in the order of their pins from west to east,
# in a block centred under the slice's data pins and filled to NPM_PORT_FILL, so that each register
# lies near its pin. The flow's detailed placement then legalizes them with everything else.

proc npm_port_registers {slice} {
  # registers fed by the slice's record and command outputs, directly or through one buffer,
  # each with the x of its pin
  set found {}
  foreach iterm [$slice getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match rec_data* $name] && ![string match cmd_data* $name]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    while {[llength $loads]} {
      set load [lindex $loads 0]
      set loads [lrange $loads 1 end]
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found [list $pin_x $inst]
      } elseif {[string match BUF* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            foreach next [[$out getNet] getITerms] {
              if {[$next isInputSignal]} {
                lappend loads $next
              }
            }
          }
        }
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

proc npm_place_port_registers {fill} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "npm_slice"} {
      lappend slices $inst
    }
  }
  # the inner edge of each row of slices faces the central channel
  set lows [lsort -integer -unique [lmap inst $slices {[$inst getBBox] yMin}]]
  if {[llength $lows] != 2} {
    utl::error FLW 40 "port placement: expected two rows of slices, found [llength $lows]"
  }
  set channel_low [[[lindex $slices 0] getBBox] yMax]
  foreach inst $slices {
    if {[[$inst getBBox] yMin] == [lindex $lows 0]} {
      set channel_low [[$inst getBBox] yMax]
    }
  }
  set channel_high [lindex $lows 1]
  set channel_middle [expr {($channel_low + $channel_high) / 2}]
  set moved 0
  set all {}
  foreach slice $slices {
    set box [$slice getBBox]
    set north [expr {[$box yMin] == $channel_high}]
    # rows in this slice's half of the channel, nearest the slice first
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} {
        continue
      }
      if {$north && [$row_box yMin] >= $channel_middle && [$row_box yMax] <= $channel_high} {
        lappend rows [list [$row_box yMin] $row]
      } elseif {!$north && [$row_box yMin] >= $channel_low && [$row_box yMax] <= $channel_middle} {
        lappend rows [list [$row_box yMin] $row]
      }
    }
    if {![llength $rows]} {
      utl::error FLW 41 "port placement: no rows in the channel beside [$slice getName]"
    }
    if {$north} {
      set rows [lmap entry [lsort -integer -index 0 -decreasing $rows] {lindex $entry 1}]
    } else {
      set rows [lmap entry [lsort -integer -index 0 -increasing $rows] {lindex $entry 1}]
    }
    set registers [npm_port_registers $slice]
    if {![llength $registers]} {
      utl::error FLW 42 "port placement: no port registers found for [$slice getName]"
    }
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set width 0
    set pin_sum 0.0
    foreach entry $registers {
      set width [expr {max($width, [[[lindex $entry 1] getMaster] getWidth])}]
      set pin_sum [expr {$pin_sum + [lindex $entry 0]}]
    }
    # slot pitch in whole sites, so that the block is filled to the given share
    set pitch [expr {$site_width * int(ceil($width / $fill / $site_width))}]
    set columns [expr {int(ceil([llength $registers] / double([llength $rows])))}]
    set span [expr {$columns * $pitch}]
    set centre [expr {$pin_sum / [llength $registers]}]
    set row_box [[lindex $rows 0] getBBox]
    set west [expr {max([$row_box xMin], min(round($centre - $span / 2.0), [$row_box xMax] - $span))}]
    set origin [[lindex $rows 0] getOrigin]
    set west [expr {[lindex $origin 0] + $site_width * int(($west - [lindex $origin 0]) / $site_width)}]
    set k 0
    foreach entry $registers {
      set inst [lindex $entry 1]
      set column [expr {$k / [llength $rows]}]
      set index [expr {$k % [llength $rows]}]
      # every other column runs back, so neighbours in pin order stay close
      if {$column % 2} {
        set index [expr {[llength $rows] - 1 - $index}]
      }
      set row [lindex $rows $index]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$west + $column * $pitch}] [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      lappend all $inst
      incr k
      incr moved
    }
    utl::info FLW 43 [format "port placement: %s, %d registers in %d rows over %.1f um from x %.1f" \
      [$slice getName] [llength $registers] [llength $rows] [expr {$span / double($dbu)}] \
      [expr {$west / double($dbu)}]]
  }
  utl::info FLW 44 "port placement: $moved registers placed beside their slice's pins"
  return $all
}

# The merge's logic between those registers and the lane (the ports' read selects and the select
# points, not the lane's registers) was placed for the registers' old places. Each such cell goes to the mean place of the
# cells set here that drive it, when they drive at least half of its data inputs, in a few passes
# down the cone; detailed placement legalizes them. Inputs on nets of more than four loads (the
# entry and lane selects) are not data inputs here.
proc npm_pull_merge_logic {registers passes} {
  set placed {}
  foreach inst $registers {
    dict set placed [$inst getName] 1
  }
  set pulled 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set moves {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^u_merge/g_(port|rec_select|cmd_select)} [$inst getName]] ||
          [dict exists $placed [$inst getName]] ||
          [[$inst getMaster] isSequential] || [$inst isFixed]} {
        continue
      }
      set inputs 0
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
            [llength [[$iterm getNet] getITerms]] > 5} {
          continue
        }
        incr inputs
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [dict exists $placed [[$driver getInst] getName]]} {
            lassign [[$driver getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {$inputs > 0 && 2 * [llength $xs] >= $inputs} {
        lappend moves $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      }
    }
    foreach {inst x y} $moves {
      $inst setLocation $x $y
      dict set placed [$inst getName] 1
      incr pulled
    }
  }
  utl::info FLW 45 "port placement: $pulled cells of the merge moved after their inputs"
}
