# M8 and M9 resistance
# The platform gives the two supply layers none, which stops the power-grid analysis; these are the extraction
# rules' values in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
