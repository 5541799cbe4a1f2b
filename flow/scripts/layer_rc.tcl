source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# The platform estimates clock wires at 51 ohm/um. The tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5
