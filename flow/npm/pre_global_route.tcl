# Ahead of global routing: the slices' blockages and the clock's layers (slice_blockages.tcl), then
# the port paths' hold margin for the repair (port_hold_margin.tcl).
source [file join [file dirname [info script]] slice_blockages.tcl]
source [file join [file dirname [info script]] port_hold_margin.tcl]
