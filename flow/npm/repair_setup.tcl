# A chain's last net can keep the name of the scan output port that a buffer now drives. The
# netlist then writes it under the port's name, and the port's buffer drives itself: sign-off's
# flat netlist of run top-r21 had 16 such loops, and its simulations did not build. Such nets are
# renamed.
set block [ord::get_db_block]
set renamed 0
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    $net rename [string map {[ _ ] _} [$port getName]]chain
    incr renamed
  }
}
puts "repair_setup: $renamed nets renamed that carried a port's name but not the port"

# Setup only. Hold waits for the clock tree, because the slice views carry their own insertion delay.
set_dont_use $::env(DONT_USE_CELLS)
# The stage's SDC was written before the chains were stitched, so it lacks the scan hop exception
# that the constraints apply to stitched chains; run top-r17's placement repair spent itself on
# those hops (-277.8 ps at u_slice0/scan_in[2]). Read them again.
read_sdc $::env(NPM_SDC)
source [file join [file dirname [info script]] .. npm_slice scan_enable_split.tcl]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 20 -skip_last_gasp -verbose
detailed_placement
estimate_parasitics -placement
