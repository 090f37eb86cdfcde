# Final report preparation

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out. Without it the grid
# analysis of the final report stops at the top's mesh (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
