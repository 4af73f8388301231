set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# strip and channel widths
# Each column starts on a multiple of 0.192 um, the common multiple of the M5 and M7 track
# pitches, so the top's tracks meet the edge pins of every slice alike.
set west_end 36.144
set column_step 0.192
set east_end 56.0
set south_strip 30.0
set central_channel 12.0
set column_channel_limit 12.0

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# slice outline from its abstract
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "npm_slice"} {
    continue
  }
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    utl::error FLW 1 "slice instance [$inst getName] carries no number"
  }
  dict set slices $index $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 2 "expected slices 0 to 7, found [lsort [dict keys $slices]]"
}
set master [[dict get $slices 0] getMaster]
set slice_width [um [$master getWidth]]
set slice_height [um [$master getHeight]]

# columns take what the ends leave; a channel wider than the limit goes to the east end
set column_channel [expr {($die_width - $west_end - $east_end - 4 * $slice_width) / 3.0}]
if {$column_channel < 0} {
  utl::error FLW 3 "four slices of $slice_width um do not fit between the ends"
}
if {$column_channel > $column_channel_limit} {
  set column_channel $column_channel_limit
}
set column_pitch [expr {$column_step * floor(($slice_width + $column_channel) / $column_step + 1e-6)}]
set column_channel [expr {$column_pitch - $slice_width}]
set north_strip [expr {$die_height - $south_strip - 2 * $slice_height - $central_channel}]
if {$north_strip < 12.0} {
  utl::error FLW 4 "north strip of $north_strip um is too narrow"
}
set south_row_y $south_strip
set north_row_y [expr {$south_strip + $slice_height + $central_channel}]
utl::info FLW 5 [format "slice %.3f x %.3f um, column channels %.3f um, north strip %.3f um" \
  $slice_width $slice_height $column_channel $north_strip]

# north row R0, south row MX, so every inner edge faces the central channel
dict for {index inst} $slices {
  set column [expr {$index % 4}]
  set x [expr {$west_end + $column * $column_pitch}]
  if {$index < 4} {
    set y $north_row_y
    set orientation R0
  } else {
    set y $south_row_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# No logic in the column channels beside the slices. The top has no horizontal layer over a slice,
# and cells there tie east-west nets across it: in run top-r7, without blockages, repair put
# buffers for the ingress's header nets in these channels at mid-height, and global routing left
# 17,926 gcells of overflow, 92% of it over the slices. With the channels kept for wires, the
# logic sits in a strip, the central channel or an end, which horizontal layers join. Global
# placement keeps out of hard and soft blockages alike; the blockages are soft, so that the
# buffers that repair puts on nets running along a channel can be legalized there. Hard ones
# stopped detailed placement on 22 such buffers (DPL-0036, run top-r9).
set dbu [$block getDbUnitsPerMicron]
set blockages 0
foreach row_y [list $south_row_y $north_row_y] {
  for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {$west_end + $column * $column_pitch + $slice_width}]
    set x1 [expr {$west_end + ($column + 1) * $column_pitch}]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($row_y * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round(($row_y + $slice_height) * $dbu)}]]
    $blockage setSoft
    incr blockages
  }
}
utl::info FLW 7 "$blockages soft placement blockages in the column channels beside the slices"

# clock trunk: from the north edge down the middle column channel to the central channel
set trunk_x [expr {$west_end + 2 * $slice_width + 1.5 * $column_channel}]
set channel_centre [expr {$south_strip + $slice_height + $central_channel / 2.0}]
utl::info FLW 6 [format "clock trunk at x %.3f, H-tree centre at y %.3f" $trunk_x $channel_centre]

source [file join [file dirname [info script]] pins.tcl]
