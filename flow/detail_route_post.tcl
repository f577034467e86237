# ============================================================================
# detail_route_post.tcl -- M3 keep-outs removed after routing
# ============================================================================

source $::env(AMVR_ROOT)/flow/supply_keepout.tcl
amvr_keepout_remove
