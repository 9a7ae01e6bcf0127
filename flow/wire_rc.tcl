# Wire estimates

# Take the platform's layer and via values
source $::env(PLATFORM_DIR)/setRC.tcl

# Layer values from sign-off's extraction
# Resistance is the extracted value per micron of routed metal. Capacitance is the platform's value scaled by the
# extracted over the estimated capacitance per micron of global route, midway between the clock nets (0.74 to 0.85
# below M7) and the signal nets (0.81 to 1.0), because one value serves both. Fitted on release 1.0's layout.
set_layer_rc -layer M2 -resistance 3.19E-02 -capacitance 1.530E-01
set_layer_rc -layer M3 -resistance 3.19E-02 -capacitance 1.344E-01
set_layer_rc -layer M4 -resistance 1.86E-02 -capacitance 1.499E-01
set_layer_rc -layer M5 -resistance 1.92E-02 -capacitance 1.530E-01
set_layer_rc -layer M6 -resistance 1.21E-02 -capacitance 1.363E-01
set_layer_rc -layer M7 -resistance 1.27E-02 -capacitance 1.590E-01

# Estimate clock wires on M5, where the tree is routed, scaled to the extracted capacitance of the clock nets
set_wire_rc -clock -resistance 1.92E-02 -capacitance 1.386E-01

# The signal estimate keeps the platform's value. At sign-off's capacitance it read setup 27 ps more optimistic
# after the tree, because placement lengths miss the routed detours.
