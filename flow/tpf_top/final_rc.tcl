# M8 and M9 carry the supply mesh, and the platform gives them no resistance, which stops the drop analysis of the
# final report. The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
