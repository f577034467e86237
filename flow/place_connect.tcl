# ============================================================================
# place_connect.tcl -- scan chains and supplies after global placement
# ============================================================================

# The pins are placed with the floorplan, so the flow skips its placement
# without pins, and before global placement every cell still sits at the
# origin. Chains stitched there were cut from an arbitrary order, and a
# chain's first flop lay up to 490 um from its port (run 09). They are
# stitched on the global placement instead.
source $::env(AMVR_ROOT)/flow/scan_stitch.tcl

# Buffers from timing-driven placement join the supply nets here, so that no
# placed database carries a cell without power.
global_connect
