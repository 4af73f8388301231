# Ahead of global routing: the edge band, then the layer adjustments.
source [file join [file dirname [info script]] edge_band.tcl]

# Layer adjustments: with the platform's uniform 0.25, global routing of run slice-r3 used M2 and M3
# at 44 and 45% and M5 and M6 at 12 and 5%, and its detailed routing took 1 h 10 min for the first
# pass and left 26,879 markers, two thirds of them on M2 and M3 (end-of-line keep-out, shorts and
# spacing beside the cells' pins). Less capacity on the lowest layers moves wires up, out of the
# pin access area.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M6 0.15

# The repair after global routing aims 30% under the slew limit, since global routing's parasitics
# read long nets' slew low: 268.0 ps against 364.1 ps once routed and extracted, 1.36 times as
# much, on a BUFx2 net of eight loads over 105 um (run slice-r26), and 320 ps / 1.36 is 235 ps.
set ::env(SLEW_MARGIN) 30
