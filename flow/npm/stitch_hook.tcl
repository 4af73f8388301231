# The top's chains are stitched as the slice's (flow/scan/stitch.tcl), then each slice's scan
# inputs are gated by the scan enable (scan_in_gates.tcl), ahead of design repair.
source [file join [file dirname [info script]] .. scan stitch.tcl]
source [file join [file dirname [info script]] scan_in_gates.tcl]
estimate_parasitics -placement
