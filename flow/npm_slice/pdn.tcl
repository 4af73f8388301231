# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M5 and M6 pass over the memories, so the straps run across the whole core. The block pins are
# the M6 straps, where the top lands its M7 straps.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# memories
# Their supply pins are M4 stripes, reached from the M5 straps above. Each reorder buffer memory
# draws 10.8 mW on 8.36 by 33.6 um, and with the core's straps 5.4 um apart its supply pins were
# reached by one pair of M5 straps: sign-off read 0.94% of static drop there, against 0.8% at most
# in the slice (run slice-r1). Those two get M5 straps four times as dense, joined to the M6 straps.
define_pdn_grid -name reorder_memories -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid reorder_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid reorder_memories -layers {M4 M5}
add_pdn_connect -grid reorder_memories -layers {M5 M6}
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid memories -layers {M4 M5}
