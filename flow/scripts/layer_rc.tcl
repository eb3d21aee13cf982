# =============================================================================
# layer_rc.tcl : wire and layer resistance for the estimates
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires
# The platform prices clock wires at 51 ohm/um, which is nearer M1 to M3 than
# the M4 and M5 that the tree is routed on; M5 has 19.
set_wire_rc -clock -layer M5

# Power mesh layers
# The platform gives M8 and M9 no resistance; these are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
