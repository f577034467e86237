# ============================================================================
# eco.tcl -- timing repair on the routed database
# ============================================================================
# Run by make eco through the flow's run target. Reads the routed and
# filled database, times it on extracted parasitics at both corners, and
# repairs what is left. Only new, resized and moved cells are placed, and
# only their nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_4_eco_before.spef

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# Each corner reads the extraction on its own, so that hold at the fast
# corner is not timed with the slow corner's annotation.
proc eco_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

eco_extract $spef
eco_report "routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell that exists now keeps its place unless repair changes it.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The router must track the edits from the start, or the resizer's first
# swap stops the session (signal 11 in GRouteDbCbk)
remove_fillers
global_route -start_incremental

# Repair on placement estimates; the extraction after routing judges the
# result. On run 06 the resizer still stopped after 20 moves with RSZ-0074,
# because it builds the trees of detail-routed nets from the router's guides.
estimate_parasitics -placement

# Bounded like the repair after the tree, so that one round ends in time
repair_timing -setup -setup_margin 0 -repair_tns 10 -skip_last_gasp -max_iterations 1000 -verbose
repair_timing -hold  -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2 -verbose

foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isFixed]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
    }
}
# Signal nets in the router's last markers are routed again too
set markers [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set marked 0
foreach line [split [read $markers] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
        dict set changed_nets [$net getName] $net
        incr marked
    }
}
close $markers
puts "eco: [dict size $changed_nets] nets to route again, $marked of them from the router's markers"

dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

eco_extract $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_report "after repair"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
