# Mesh layer resistance

# Take the resistance of M8 and M9 from the kit's extraction rules, which
# the platform leaves out of its estimates
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
