source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree is routed on M5 (19 ohm/um), not at the platform's 51 ohm/um estimate.
set_wire_rc -clock -layer M5
