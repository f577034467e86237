# ============================================================================
# global_route_post.tcl -- slew and setup repair on global-route wires
# ============================================================================

proc amvr_grt_report {label} {
    puts "global_route_post: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    puts "global_route_post: $label, slew violations [sta::max_slew_violation_count],\
          capacitance violations [sta::max_capacitance_violation_count]"
}

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
amvr_grt_report "global route"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The routed repair changes nets whose new wires it cannot see, so slew is
# closed here on the routes' own estimate, with a margin for extraction, and
# the routed repair starts nearly clean (run 09 left 20 pins over at SS).
global_route -start_incremental
# test_mode is a constant in the functional SDC, so the resizer would leave
# its port net alone: run 10's sign-off found its 250 um wire at 0.64 ns of
# slew (limit 0.32). Slew repair sees it free for the moment.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp -max_iterations 3000 -verbose
if {[catch {detailed_placement} message]} {
    puts "global_route_post: detailed placement failed ($message); again with a 200 um by 100 um search"
    detailed_placement -max_displacement {200 100}
}
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
amvr_grt_report "after repair"
