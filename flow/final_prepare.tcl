# Lewis-PCR final report preparation

# Give the top power layers their resistance
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47e-01
