source $::env(SCRIPTS_DIR)/util.tcl
set stage 3_place.odb
if {[info exists ::env(NPM_STAGE)]} {
  set stage $::env(NPM_STAGE)
}
read_db [file join $::env(RESULTS_DIR) $stage]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report [file join $::env(REPORTS_DIR) channels.rpt]
set out [open $report w]

# slice outlines by column, north row first
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "npm_slice"} {
    continue
  }
  regexp {(\d+)\D*$} [$inst getName] -> index
  set box [$inst getBBox]
  dict set outlines $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [dict get $outlines 4] - - - channel_bottom
lassign [dict get $outlines 0] - channel_top - -

# sections: the central channel under each column and each column channel, and every column channel in each row
set sections {}
for {set column 0} {$column < 4} {incr column} {
  lassign [dict get $outlines $column] x0 - x1 -
  lappend sections [list "central, column $column" $x0 $channel_bottom $x1 $channel_top horizontal]
  if {$column < 3} {
    set next [lindex [dict get $outlines [expr {$column + 1}]] 0]
    lappend sections [list "central, channel $column/[expr {$column + 1}]" $x1 $channel_bottom $next $channel_top horizontal]
    foreach row {0 4} name {north south} {
      lassign [dict get $outlines [expr {$row + $column}]] - y0 - y1
      lappend sections [list "column channel $column/[expr {$column + 1}], $name" $x1 $y0 $next $y1 vertical]
    }
  }
}

# supply shapes by layer
set supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      dict lappend supply [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

# tracks of a layer inside a section, along the section's run or across it, less those under supply shapes
proc count_tracks {layer_name box along} {
  upvar block block supply supply
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  lassign $box x0 y0 x1 y1
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set lines [$grid getGridY]
    set low $y0
    set high $y1
  } else {
    set lines [$grid getGridX]
    set low $x0
    set high $x1
  }
  set half [expr {[$layer getWidth] / 2}]
  set shapes {}
  if {[dict exists $supply $layer_name]} {
    set shapes [dict get $supply $layer_name]
  }
  set total 0
  set free 0
  foreach line $lines {
    if {$line < $low || $line > $high} {
      continue
    }
    incr total
    set blocked 0
    foreach shape $shapes {
      lassign $shape sx0 sy0 sx1 sy1
      if {$horizontal} {
        set hit [expr {$sy0 < $line + $half && $sy1 > $line - $half && $sx0 < $x1 && $sx1 > $x0}]
      } else {
        set hit [expr {$sx0 < $line + $half && $sx1 > $line - $half && $sy0 < $y1 && $sy1 > $y0}]
      }
      if {$hit} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  return [list $total $free]
}

# pin positions of each signal net
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set found [$iterm getAvgXY]
    if {[lindex $found 0]} {
      lappend points [lrange $found 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] > 1} {
    lappend nets [list [$net getName] $points]
  }
}

# nets that pass through a section: pins on both sides of its middle, in line with the section
proc count_crossings {box run} {
  upvar nets nets dbu dbu
  set margin [expr {2 * $dbu}]
  lassign $box x0 y0 x1 y1
  set count 0
  foreach net $nets {
    lassign $net name points
    set before 0
    set after 0
    set beside 0
    foreach point $points {
      lassign $point x y
      if {$run eq "horizontal"} {
        set middle [expr {($x0 + $x1) / 2}]
        if {$x < $middle} { incr before } else { incr after }
        if {$y >= $y0 - $margin && $y <= $y1 + $margin} { incr beside }
      } else {
        set middle [expr {($y0 + $y1) / 2}]
        if {$y < $middle} { incr before } else { incr after }
        if {$x >= $x0 - $margin && $x <= $x1 + $margin} { incr beside }
      }
    }
    if {$before && $after && $beside} {
      incr count
    }
  }
  return $count
}

puts $out [format "%-34s %8s %7s  %s" section "size um" crossing "tracks along the run, free/total (across for the other direction)"]
foreach section $sections {
  lassign $section name x0 y0 x1 y1 run
  set box [list $x0 $y0 $x1 $y1]
  if {$run eq "horizontal"} {
    set size [format "%.1f" [expr {($y1 - $y0) / double($dbu)}]]
  } else {
    set size [format "%.1f" [expr {($x1 - $x0) / double($dbu)}]]
  }
  set fields {}
  foreach layer {M2 M3 M4 M5 M6 M7} {
    lassign [count_tracks $layer $box $run] total free
    lappend fields "$layer $free/$total"
  }
  puts $out [format "%-34s %8s %7d  %s" $name $size [count_crossings $box $run] [join $fields ", "]]
}
close $out
puts [exec cat $report]
