# The place stage forgets FOOTPRINT_TCL and runs the pin placer, so the pin plan is applied again
# ahead of global placement; and the column channels' rows leave global placement
# (channel_rows.tcl, drawn again by post_global_place.tcl).
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] channel_rows.tcl]
npm_channel_rows_off
