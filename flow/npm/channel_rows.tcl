# Rows in the column channels beside the slices, out of global placement only. The channels carry
# the soft placement blockages that floorplan.tcl draws, which this version of global placement
# does not honour (6,978 cells in the channels, run top-r9). It treats a place without rows as
# taken, so the rows inside the blockages are removed before it and drawn again after it, and the
# buffers that repair puts on nets running along a channel can still be legalized there.
proc npm_channel_rows_off {} {
  set block [ord::get_db_block]
  set boxes [lmap blockage [$block getBlockages] {$blockage getBBox}]
  set ::npm_channel_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $boxes {
      if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax] &&
          [$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]} {
        lassign [$row getOrigin] x y
        lappend ::npm_channel_rows [list [$row getName] [$row getSite] $x $y [$row getOrient] \
                                      [$row getDirection] [$row getSiteCount] [$row getSpacing]]
        odb::dbRow_destroy $row
        break
      }
    }
  }
  puts "channel rows: [llength $::npm_channel_rows] rows in [llength $boxes] column channels left out of global placement"
}

proc npm_channel_rows_on {} {
  if {![info exists ::npm_channel_rows]} {
    error "channel rows: no rows were taken out"
  }
  set block [ord::get_db_block]
  foreach row $::npm_channel_rows {
    odb::dbRow_create $block {*}$row
  }
  puts "channel rows: [llength $::npm_channel_rows] rows drawn again"
  unset ::npm_channel_rows
}
