# ============================================================================
# parasitics.tcl   wire estimates, clock wires on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at about 51 ohm/um. The tree is routed
# from M4 up and its trunks run on M5, which has 19 ohm/um.
set_wire_rc -clock -layer M5
