source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage 3_place.odb
if {[info exists ::env(NPM_STAGE)]} {
  set stage $::env(NPM_STAGE)
}
read_db [file join $::env(RESULTS_DIR) $stage]
read_sdc $::env(NPM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
set report [file join $::env(REPORTS_DIR) placed_$mode.rpt]
puts "timing report for $mode in $report"

# setup at the slow corner, hold at both
file delete $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner slow -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report
