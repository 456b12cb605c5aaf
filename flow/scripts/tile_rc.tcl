# =============================================================================
# tile_rc.tcl      Wire parasitics of the tile, clock on M5
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is 51 ohm/um, far above M5's 19, where the tree
# is routed; the estimate before global routing takes M5's values.
set_wire_rc -clock -layer M5
