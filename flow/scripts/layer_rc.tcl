source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# The platform estimates clock wires at 51 ohm/um. The tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# Placement estimates read 32 ps of slack more than the extracted wires of run 010 on its 1,200 worst
# endpoints. Wire resistance and capacitance scaled by 1.2 leave the mean within about 4 ps.
set_wire_rc -signal -resistance [expr {3.23151E-02 * 1.2}] -capacitance [expr {1.73323E-01 * 1.2}]
