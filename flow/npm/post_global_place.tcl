# The column channels' rows come back for legalization, then the scan chains are stitched.
source [file join [file dirname [info script]] channel_rows.tcl]
npm_channel_rows_on
source [file join [file dirname [info script]] .. scan stitch_hook.tcl]
