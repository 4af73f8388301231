# The top's grouping for the clock gate split (clock_gate_split.tcl, sourced first): a gate's
# registers are halved along their longer side until every group holds at most
# ::npm_split_max_loads registers and spans at most ::npm_split_max_span um in both directions.
# The split is then called with a limit of one register, so that every gate of two or more
# registers comes here; a gate left in one group is only moved to its registers' centroid.
proc npm_split_groups {loads groups} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {max($width, $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $loads] < 2 ||
      ([llength $loads] <= $::npm_split_max_loads && $span <= $::npm_split_max_span)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [npm_split_groups [lrange $sorted 0 [expr {$cut - 1}]] 0] \
              [npm_split_groups [lrange $sorted $cut end] 0]]
}
