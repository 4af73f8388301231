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
