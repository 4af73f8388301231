add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps in the strips and channels
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7 down to the slices, M8 and M9 mesh under the bumps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# Bump rows and columns sit at 24.2 um plus multiples of 50. Each carries a VSS strap 3 um before
# the bump centre and a VDD strap 3 um after it, so a bump of either net lands on its own strap.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.4 -pitch 50.0 -offset 20.12
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.4 -pitch 50.0 -offset 20.12

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at the default cut pitch break the via spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: M7 straps over each slice, down to its M6 supply straps
define_pdn_grid -macro -cells npm_slice -name slice -voltage_domains CORE -grid_over_boundary \
  -halo {0 0 0 0}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}
