# Edge band: the top reaches the slice's pins inside a band along the north and south edges, from
# its own routing on M4 to M6. The slice keeps that band free of its own wires, all but the pins,
# which reach across the band on M5: obstructions on M1 to M4 and M6 over the whole band, and on
# M5 between the pins. The band then holds the same metal in every view of the slice, and the top
# routes into it against any of them. views.tcl removes these obstructions ahead of the abstract.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set depth [expr {round($::env(NPM_EDGE_BAND_UM) * $dbu)}]
set m5 [$tech findLayer M5]
# Between a pin and the obstruction beside it: the spacing that M5's table asks of wide metal, since
# the obstructions between pins are wider than the layer's minimum. At twice the minimum spacing
# (run slice-r4), the detailed router marked each pin's wire against both obstructions beside it,
# 1,137 markers that no pass could clear; in a trial on 40 edge pins alone it left 80 markers at
# that gap and none at this one. At one minimum spacing global routing counted one pin track in two
# as blocked and overflowed along the edges (run slice-r2). The tracks beside each pin stay
# blocked: the obstruction is wide, so a wire there would be too close to it.
set gap [$m5 getSpacing [expr {10 * [$m5 getWidth]}] 0]
set count 0
foreach edge {south north} {
  if {$edge eq "south"} {
    set low [$die yMin]
    set high [expr {[$die yMin] + $depth}]
  } else {
    set low [expr {[$die yMax] - $depth}]
    set high [$die yMax]
  }
  foreach name {M1 M2 M3 M4 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] $low [$die xMax] $high
    incr count
  }
  # M5 pins on this edge, west to east
  set spans {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m5 && [$box yMin] < $high && [$box yMax] > $low} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set x [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span west east
    if {$west - $gap > $x} {
      odb::dbObstruction_create $block $m5 $x $low [expr {$west - $gap}] $high
      incr count
    }
    set x [expr {max($x, $east + $gap)}]
  }
  if {$x < [$die xMax]} {
    odb::dbObstruction_create $block $m5 $x $low [$die xMax] $high
    incr count
  }
}
puts "edge band: $count obstructions, $::env(NPM_EDGE_BAND_UM) um deep"
