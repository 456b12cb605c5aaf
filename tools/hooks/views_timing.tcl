# =============================================================================
# views_timing.tcl      Router timing settings for the block's views
# =============================================================================

# The router times the inputs of a gate that one signal drives as switching
# together, which shortens early delays (14 ps on an AO32 at SS). The
# sign-off timer takes them one by one, and so must the views.
set_joint_inputs 0
