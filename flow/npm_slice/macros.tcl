set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# Positions are rounded into the core, to the site width across and to the M4 pitch upwards, so
# that the memory pins land on tracks.
proc across {x} {
  return [format %.3f [expr {0.054 * round($x / 0.054)}]]
}
proc upwards {y} {
  return [format %.3f [expr {0.048 * floor($y / 0.048 + 1e-6)}]]
}

# memories by master, in name order
proc memories {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set ways [memories fakeram7_256x34]
set descriptors [memories fakeram_256x64]
set reorder [memories fakeregfile_128x64]
if {[llength $ways] != 4 || [llength $descriptors] != 1 || [llength $reorder] != 2} {
  error "macro plan: expected 4 match ways, 1 descriptor table and 2 reorder halves, found $ways $descriptors $reorder"
}
lassign [master_size fakeram7_256x34] way_width way_height
lassign [master_size fakeram_256x64] descriptor_width descriptor_height
lassign [master_size fakeregfile_128x64] reorder_width reorder_height

# Every macro has its pins on its west edge in R0. MY turns them east.

# match ways, two columns on the outer corners facing in. The two of a column stand at least 0.1 um
# apart: stacked flush, the upper one's lowest read-data pin (rd_out[0], 48 to 72 nm above its
# lower edge) lay 24 nm above the lower one's M4 obstruction, and the wire leaving it broke the M4
# spacing rule in every run from slice-r1 to slice-r19.
set top [upwards [expr {$core_top - $way_height}]]
set below [upwards [expr {$top - $way_height - 0.1}]]
set west [across [expr {ceil($core_left / 0.054) * 0.054}]]
set east [across [expr {floor(($core_right - $way_width) / 0.054) * 0.054}]]
place_macro -macro_name [lindex $ways 0] -location [list $west $top] -orientation MY
place_macro -macro_name [lindex $ways 1] -location [list $west $below] -orientation MY
place_macro -macro_name [lindex $ways 2] -location [list $east $top] -orientation R0
place_macro -macro_name [lindex $ways 3] -location [list $east $below] -orientation R0

# descriptor table, interior, on the outer edge
set interior_left [across [expr {$core_middle - $descriptor_width / 2.0}]]
place_macro -macro_name [lindex $descriptors 0] -location [list $interior_left [upwards [expr {$core_top - $descriptor_height}]]] -orientation R0

# The reorder halves stand back to back in the interior, above a strip along the inner edge that
# holds the record output registers and the merge pins.
set inner_strip 16.2
set reorder_bottom [upwards [expr {$core_bottom + $inner_strip}]]
set reorder_left [expr {$interior_left + $descriptor_width / 2.0 - $reorder_width}]
place_macro -macro_name [lindex $reorder 0] -location [list $reorder_left $reorder_bottom] -orientation R0
place_macro -macro_name [lindex $reorder 1] -location [list [expr {$reorder_left + $reorder_width}] $reorder_bottom] -orientation MY
