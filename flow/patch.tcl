# ============================================================================
# patch.tcl -- routed mending of what a threshold-voltage swap cannot mend
# ============================================================================
# Run by make patch through the flow's run target, on the trim's result
# (5_5_trim.odb), timed on the extraction that flow/trim_extract.tcl
# writes of it with the kit's rules (5_6_patch.spef). It writes
# 5_route.odb, which the finishing stage takes on.
#
# The routed repair (flow/eco.tcl) routes every signal net again after its
# edits, and no repair follows that routing. Run 13's routing left two
# kinds of miss that only wire explains, both found by sign-off:
#  - a net of 88 loads whose route ran 93 um on M2 and M3: 109 ps of wire
#    delay behind a BUFx10 and 0.33 ns of slew at its far loads at FF
#    (limit 0.32 ns);
#  - a clock leaf of 12 port registers whose route gave 24 ps of wire
#    delay and 76.0 ps of clock-pin slew at TT (limit 60 ps; 81.6 ps at
#    SS), behind a BUFx8.
# Each such net gets a twin of its driver, on the driver's input net,
# placed among the far loads, which take it over (eco_clock_split in
# flow/eco_clock.tcl for clock leaves, patch_split below for data nets).
# Only the nets whose pins changed are routed again; the rest keep their
# wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_trim.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Limits in ps. Data slew: the library's 320 ps less a margin for the
# difference between this extraction and sign-off's. Clock-pin slew: the
# sign-off limit of 60 ps, which sign-off reads at TT, taken at the slow
# corner here (the flow loads no typical corner), where slews are larger.
set patch_slew_limit  300.0
set patch_clock_limit 60.0

set spef $::env(RESULTS_DIR)/5_6_patch.spef
if {![file exists $spef]} { error "patch: no extraction $spef" }
read_spef -corner slow $spef
read_spef -corner fast $spef

set ::clock_tree_built 1
source $::env(AMVR_ROOT)/constraints/amvr_flow.sdc
source $::env(AMVR_ROOT)/flow/eco_clock.tcl

proc patch_report {label} {
    puts "patch: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
    puts "patch: $label, slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
patch_report "before"

# ----------------------------------------------------------------------------
# Nets over the limits
# ----------------------------------------------------------------------------
# Pins over a slew limit, from the timer's violator report; the limit is
# lowered for the reading only, and the library's is set back after it.
proc patch_slew_pins {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition 320 [current_design]
    set pins {}
    foreach {- name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)\s*$} $text] {
        lappend pins $name
    }
    return [lsort -unique $pins]
}

# A data net with a pin over the limit, driven by a buffer or an inverter,
# gets a twin of its driver on the driver's input net, placed at the
# centre of the loads farther than half the farthest one, which move to
# the twin. Returns the number of nets split; a net with another kind of
# driver is listed and left.
proc patch_split {limit} {
    set block [ord::get_db_block]
    set split [dict create]
    foreach name [patch_slew_pins $limit] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set sta_net [get_nets -quiet -of_objects $pin]
        if {![llength $sta_net]} continue
        set net [$block findNet [get_full_name $sta_net]]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $split [$net getName]]} continue
        dict set split [$net getName] 0
        set driver [eco_clock_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            puts "patch: net [$net getName], pin $name over $limit ps, has no buffer or inverter driver; left as it is"
            continue
        }
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} continue
        lassign [$driver getLocation] driver_x driver_y
        set sinks {}
        set far_limit 0
        foreach sink [$net getITerms] {
            if {[$sink getIoType] ne "INPUT"} continue
            lassign [[$sink getInst] getLocation] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            lappend sinks [list $distance $sink $x $y]
            set far_limit [expr {max($far_limit, $distance)}]
        }
        set far [lmap entry $sinks { if {[lindex $entry 0] > $far_limit / 2} { set entry } else continue }]
        if {![llength $far] || [llength $far] == [llength $sinks]} {
            puts "patch: net [$net getName] has no far loads to move; left as it is"
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach entry $far { incr sum_x [lindex $entry 2]; incr sum_y [lindex $entry 3] }
        set twin_name patch_split_[dict size $split]
        set twin [odb::dbInst_create $block [$driver getMaster] $twin_name]
        set twin_net [odb::dbNet_create $block ${twin_name}_net]
        $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect $input
        [$twin findITerm Y] connect $twin_net
        foreach entry $far {
            set sink [lindex $entry 1]
            $sink disconnect
            $sink connect $twin_net
        }
        dict set split [$net getName] [llength $far]
        puts [format "patch: net %s, pin %s over %.0f ps, %d of %d loads moved to %s (%s)" \
            [$net getName] $name $limit [llength $far] [llength $sinks] $twin_name [[$driver getMaster] getName]]
    }
    return [llength [lmap {name moved} $split { if {$moved} { set name } else continue }]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

set_routing_layers -signal M2-M7
set_routing_layers -clock  M4-M7
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental

set clock_splits [eco_clock_split $patch_clock_limit]
set data_splits  [patch_split $patch_slew_limit]
puts "patch: $clock_splits clock leaf nets and $data_splits data nets split"

# Cells that were there keep their places; the twins are legalized
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
if {[catch {detailed_placement} message]} {
    puts "patch: detailed_placement in the default window failed ($message); wider search"
    detailed_placement -max_displacement {200 100}
}
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set changed_nets $name $net
    }
}
puts "patch: [dict size $changed_nets] nets to route again: [lsort [dict keys $changed_nets]]"

dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

source $::env(AMVR_ROOT)/flow/supply_keepout.tcl
amvr_keepout_add
if {![dict size $changed_nets]} {
    puts "patch: nothing changed; no routing"
} elseif {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_6_patch_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
    # An ECO's router can stop at a pin without an access point on a net
    # that was not touched (DRT-1231): then every signal net is routed
    # again along the kept guides, as the routed repair does.
    puts "patch: the router stopped ($message); every signal net is routed again"
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
    }
    puts "patch: wires of $destroyed signal nets removed"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_6_patch_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
amvr_keepout_remove

filler_placement $::env(FILL_CELLS)
global_connect

# Written before any extraction, which drops the router's patch wires
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
