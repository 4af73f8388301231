# Timing view of the slice at one corner (NPM_VIEW_CORNER), and its abstract LEF, from the routed
# database with its parasitics, or from the built clock tree with placement estimates
# (NPM_VIEW_SOURCE 6_final, 4_cts or 3_place), into NPM_VIEW_DIR. Each
# corner is written in a session of its own: with both corners loaded, the fast view would get the
# slow clock-to-output. The constraints are read without the driving cell, which the timing model
# would otherwise count into every arc.
set corner $::env(NPM_VIEW_CORNER)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "views: unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
set source $::env(NPM_VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb
switch $source {
  6_final {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
  4_cts -
  3_place {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
  }
  default {
    error "views: unknown source $source"
  }
}

set ::env(SIGNOFF_MODE) func
set ::env(NPM_VIEW) 1
unset -nocomplain ::env(NPM_FREE_TEST_PINS)
set ::clock_tree_built 1
read_sdc $::env(NPM_SLICE_SDC)
# A placed slice has no tree yet, and its clock is left ideal.
if {$source ne "3_place"} {
  set_propagated_clock [all_clocks]
}
# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]

set out $::env(NPM_VIEW_DIR)
file mkdir $out
write_timing_model -library_name npm_slice_$corner $out/npm_slice_$corner.lib
if {$corner eq "slow"} {
  # The edge band's obstructions (edge_band.tcl) are a routing rule of the slice alone, not metal:
  # the top routes in the band to reach the pins.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set depth [expr {round($::env(NPM_EDGE_BAND_UM) * [$block getDbUnitsPerMicron])}]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box yMin] >= [$die yMax] - $depth || [$box yMax] <= [$die yMin] + $depth} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "views: $removed edge band obstructions left out of the abstract"

  # The abstract's obstructions are the slice's shapes bloated and merged, so a group of pin wires
  # reaches some 64 nm into the band although its metal stays out (run slice-r5). The exact
  # abstract goes to the band check, and the compact one is cut back to the band's edge.
  write_abstract_lef -bloat_factor 0 $out/npm_slice_exact.lef
  write_abstract_lef $out/npm_slice_bloated.lef
  set dbu [$block getDbUnitsPerMicron]
  set low [expr {([$die yMin] + $depth) / double($dbu)}]
  set high [expr {([$die yMax] - $depth) / double($dbu)}]
  set input [open $out/npm_slice_bloated.lef]
  set output [open $out/npm_slice.lef w]
  set section ""
  set cut 0
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS { set section obs }
      END { if {[llength $words] == 1} { set section "" } }
      RECT {
        if {$section eq "obs"} {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          if {$y0 < $low || $y1 > $high} {
            incr cut
            set y0 [expr {max($y0, $low)}]
            set y1 [expr {min($y1, $high)}]
            if {$y1 <= $y0} {
              continue
            }
            set line [format "     RECT  %s %.3f %s %.3f ;" $x0 $y0 $x1 $y1]
          }
        }
      }
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $out/npm_slice_bloated.lef
  puts "views: $cut bloated obstructions cut back to the edge band"
}
# mean clock arrival at the registers and memories, which the top balances its own tree to
source [file join [file dirname [info script]] port_clock_tap.tcl]
set mean [npm_mean_arrival [all_registers -clock_pins]]
set stream [open $out/npm_slice_insertion_$corner.txt w]
puts $stream [format "%.1f" $mean]
close $stream
puts [format "views: mean clock arrival %.1f ps" $mean]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
