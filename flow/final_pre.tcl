# M8 and M9 resistance
# The platform gives the two top layers no resistance, which stops the drop
# analysis of the final report. The values are those of the kit's extraction
# rules, in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
