# The slices route on M1 to M6, so the top keeps those layers out of them, all but the edge band
# along their north and south edges, which holds their pins alone (the slice's edge_band.tcl) and
# where the top reaches them. So the top routes against any view of the slice, placed or routed.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set band [expr {round($::env(NPM_EDGE_BAND_UM) * [$block getDbUnitsPerMicron])}]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "npm_slice"} {
    continue
  }
  set box [$inst getBBox]
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$box xMin] [expr {[$box yMin] + $band}] [$box xMax] [expr {[$box yMax] - $band}]
    incr count
  }
}
if {$count == 0} {
  error "slice blockages: no slice instance"
}
puts "slice blockages: $count routing obstructions"

# Global routing capacity: with the platform's uniform 0.25 adjustment the central channel offered
# 20 to 26 horizontal tracks a gcell against 21 to 27 wanted by the merge lane and the slices'
# inner edge pins, and the overflow spilled over the slices (run top-r7). The channel's own layers
# keep a smaller reserve; M2, where the cells' pins are, keeps the platform's.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.10

# The strips and the ends hold the top's logic under free M5 to M7. Run top-r16 routed there
# mostly on M2 to M4 (334,073, 279,321 and 358,934 um against 81,192 on M5), and its first detailed
# pass left 37,804 markers, nine in ten of them on M2 to M4 beside the cells' pins. The slice met
# the same picture and was cured by larger reserves on its lowest layers (run slice-r4), which the
# strips and ends now take; the channels between the slices keep the reserves above.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_x0 {}
set slice_y0 {}
set slice_x1 {}
set slice_y1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "npm_slice"} {
    set box [$inst getBBox]
    lappend slice_x0 [$box xMin]
    lappend slice_y0 [$box yMin]
    lappend slice_x1 [$box xMax]
    lappend slice_y1 [$box yMax]
  }
}
proc npm_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set sx0 [npm_um [tcl::mathfunc::min {*}$slice_x0]]
set sy0 [npm_um [tcl::mathfunc::min {*}$slice_y0]]
set sx1 [npm_um [tcl::mathfunc::max {*}$slice_x1]]
set sy1 [npm_um [tcl::mathfunc::max {*}$slice_y1]]
set cx0 [npm_um [$core xMin]]
set cy0 [npm_um [$core yMin]]
set cx1 [npm_um [$core xMax]]
set cy1 [npm_um [$core yMax]]
# The router gives a region's first and last gcell row and column a capacity from a formula that
# goes below zero on an edge that has none (one that a slice's blockage covers), and hands that to
# a 16-bit field. Read from its source, that would explain run top-r17's M2 and M4 resources of
# about 37 million with the regions against 2.7 and 2.9 million without: some 500 edges at about
# 65,000 tracks. So each region stops a few gcells short of the slices and of the core's far sides.
set gap 3.0
set logic_regions [list \
  [list $cx0 $cy0 [expr {$cx1 - $gap}] [expr {$sy0 - $gap}]] \
  [list $cx0 [expr {$sy1 + $gap}] [expr {$cx1 - $gap}] [expr {$cy1 - $gap}]] \
  [list $cx0 $sy0 [expr {$sx0 - $gap}] $sy1] \
  [list [expr {$sx1 + $gap}] $sy0 [expr {$cx1 - $gap}] $sy1]]
foreach region $logic_regions {
  foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.20} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}
puts [format "strip and end reserves: M2 0.50, M3 0.40, M4 0.20 in %d regions" [llength $logic_regions]]

# Clock nets on M5 to M7, signals on M2 to M7; M8 and M9 carry the supply mesh. Left free, the
# router took clock nets down to M2 (46 ohm/um against M5's 19): flat timing of run top-r21 found
# registers clocked up to 790.9 ps after the port at SS. Over the slices only M7 is free, and it runs
# north-south, so the clock's east-west runs keep to the strips and the central channel; the tree
# stage places the branch buffers so that no clock net needs to cross a slice (clock_corridors.tcl).
set_routing_layers -signal M2-M7 -clock M5-M7
