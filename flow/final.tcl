# Final report hooks

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the power analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-01
