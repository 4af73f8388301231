source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
unset -nocomplain ::env(NPM_FREE_TEST_PINS)
read_sdc $::env(NPM_SLICE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
set out $::env(REPORTS_DIR)/placed_$mode.rpt

# slack
# Setup is worst at the slow corner and hold at the fast one, so the summaries cover both.
report_worst_slack -max -digits 1 > $out
report_tns -max -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_tns -min -digits 1 >> $out
report_check_types -max_slew -max_capacitance -violators >> $out
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $out
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $out
report_checks -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -format end -slack_max 0 > $::env(REPORTS_DIR)/placed_${mode}_endpoints.rpt

# cells by module
set block [ord::get_db_block]
set modules {}
set total 0
set slvt 0
set area 0.0
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [$inst getName]
  # two levels of hierarchy, with generate indices folded
  set path [lrange [split [regsub -all {\\?\[[0-9]+\\?\]} $name ""] /] 0 end-1]
  set module [expr {[llength $path] ? [join [lrange $path 0 1] /] : "top"}]
  dict incr modules $module
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set report [open $out a]
puts $report "\ncells by module"
foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $modules] {
  puts $report [format "  %-24s %7d" $module $count]
}
puts $report [format "  %-24s %7d" total $total]
puts $report [format "SLVT share %.1f%% (%d cells)" [expr {100.0 * $slvt / $total}] $slvt]
puts $report [format "standard cell area %.1f um2" $area]
close $report
report_design_area >> $out

# layout picture
if {$mode eq "func" && [info exists ::env(NPM_SLICE_IMAGE)]} {
  gui::show "source [file dirname [info script]]/image.tcl" false
}
