# Resistance of the top supply layers

# Give M8 and M9 the extraction rules' values, because the platform leaves them at zero and the
# drop analysis stops there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
