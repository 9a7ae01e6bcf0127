# Wire estimates

# Take the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5
