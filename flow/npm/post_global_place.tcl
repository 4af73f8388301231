# After global placement: the slices' port registers beside their pins, then the scan chains,
# which are stitched in placement order.
source [file join [file dirname [info script]] port_placement.tcl]
npm_pull_merge_logic [npm_place_port_registers $::env(NPM_PORT_FILL)] 4
source [file join [file dirname [info script]] .. scan stitch_hook.tcl]
