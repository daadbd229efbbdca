# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops drop analysis of the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# The kit estimates clock wires at 51 ohm/um, but the trees are routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
