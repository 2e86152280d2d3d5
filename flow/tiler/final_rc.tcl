# Resistance of the top supply layers

# Set the extraction rules' sheet figures for the two layers that the platform leaves at zero.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
