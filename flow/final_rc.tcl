# Resistance of the top supply layers

# Give M8 and M9 the extraction rules' sheet resistance, which the platform leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
