# =============================================================================
# grad_rc.tcl      Wire parasitics of the block, clock on M5
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is 51 ohm/um. The top's trees run on M4 and M5
# and the trunk on M6 and M7, so the estimate before global routing takes
# M5's values, the higher of the two.
set_wire_rc -clock -layer M5
