# Resistance of the M8 and M9 power mesh, which the platform leaves at zero
# and the grid analysis of the final report refuses. The values are those of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
