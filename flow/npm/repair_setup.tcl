# Setup only. Hold waits for the clock tree, because the slice views carry their own insertion delay.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 20 -skip_last_gasp -verbose
detailed_placement
estimate_parasitics -placement
