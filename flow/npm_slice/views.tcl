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
  write_abstract_lef $out/npm_slice.lef
}
# mean clock arrival at the registers and memories, which the top balances its own tree to
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
if {$count == 0} {
  error "views: no timed clock pin"
}
set stream [open $out/npm_slice_insertion_$corner.txt w]
puts $stream [format "%.1f" [expr {$sum / $count}]]
close $stream
puts [format "views: mean clock arrival %.1f ps at %d pins" [expr {$sum / $count}] $count]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
