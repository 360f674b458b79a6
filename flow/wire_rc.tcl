# Wire values of the platform, with clock nets on M5 and resistance on the upper mesh
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
