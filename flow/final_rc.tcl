# Resistance of the top layers for the final report
# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis; give them the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
