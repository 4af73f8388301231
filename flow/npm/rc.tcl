# Parasitic estimates of the top's stages before global routing.
source $::env(PLATFORM_DIR)/setRC.tcl
# M8's resistance from the extraction rules (the platform gives it none)
source [file join [file dirname [info script]] layer_rc.tcl]

# The clock routes on M5 to M7 (slice_blockages.tcl): east-west on M6 in the strips and the central
# channel, north-south on M5 and M7 in the column channels and the ends, whose resistance is close
# to M7's and M6's. With M8 as well, clock nets alone, globally routed on run top-r28's tree,
# clocked the top's registers at 492.0 ps on average at SS; the estimate on M7 came within 24.5 ps
# of that (10th percentile) and 11.0 ps (90th) at the registers and within 0.4 ps at the slices'
# clock pins, and on M5 it read 74.5 to 109.1 ps late at the registers and 51 ps at the slices.
set_wire_rc -clock -layer M7
