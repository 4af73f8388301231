# Markers left after the detailed router's first passes are repaired by a second call at fewer
# threads. Run top-r30's detailed routing came down to 30 markers after 8 passes at 20 to 24 GB with
# 13 threads; its ninth pass, over stubborn tiles, grew to 49 GB in twelve minutes and was killed
# out of memory. The first call therefore stops after 8 passes (DETAILED_ROUTE_END_ITERATION), and
# the second starts from its routes and may run every pass.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "post detail route: no marker report $report"
}
set input [open $report]
set markers [regexp -all -line {^violation type:} [read $input]]
close $input
puts "post detail route: $markers markers after the first call"
if {$markers > 0} {
  set_thread_count $::env(NPM_DRT_REPAIR_THREADS)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_repair.log -verbose 1
  set input [open $::env(REPORTS_DIR)/5_route_drc_repair.rpt]
  set markers [regexp -all -line {^violation type:} [read $input]]
  close $input
  puts "post detail route: $markers markers after the second call"
}
