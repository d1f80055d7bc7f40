# Wire parasitics for placement and repair
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, instead of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5
