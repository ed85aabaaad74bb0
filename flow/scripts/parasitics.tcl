source $::env(PLATFORM_DIR)/setRC.tcl

# the platform estimates clock nets at 51 ohm/um, but the tree is routed on M4 and up, where M5 is the better guess
set_wire_rc -clock -layer M5

# the platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
