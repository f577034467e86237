# ============================================================================
# patch.tcl -- routed mending of what a threshold-voltage swap cannot mend
# ============================================================================
# Run by make patch through the flow's run target, on the routed repair's
# result (5_4_eco.odb), timed on the extraction that flow/trim_extract.tcl
# writes of it with the kit's rules (5_4_patch.spef). It writes
# 5_4_patch.odb, which the threshold-voltage trim (flow/trim.tcl) takes
# on. It runs ahead of the trim: after the trim's swaps, on run 13's
# database, its router stopped with DRT-1231 (no access point) at the SE
# pin of a flop that neither stage had touched, with the supply keep-outs
# and without them; 331 pins of cells that the trim had swapped kept
# access points of their former masters.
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
# Such a net has its loads cut into groups, and each group but the one
# nearest the driver gets a twin of the driver, on the driver's input
# net, placed at the group's centre (patch_split_net below).
# The nets whose pins changed get new global routes; the rest keep their
# guides, and the router then lays every signal net again along them
# (see the routing section below for why not the changed nets alone).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Limits in ps. Data slew: the library's 320 ps less a margin for the
# difference between this extraction and sign-off's. Clock-pin slew: the
# sign-off limit of 60 ps, which sign-off reads at TT, taken at the slow
# corner here (the flow loads no typical corner), where slews are larger.
set patch_slew_limit  300.0
set patch_clock_limit 60.0

set spef $::env(RESULTS_DIR)/5_4_patch.spef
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

# A net's loads are cut into groups along the longer side of their box.
# The group nearest the driver stays with it; every other group gets a
# twin of the driver, on the driver's input net, placed at the group's
# centre. Returns a line that says what was done, or "" if the net was
# left as it is.
proc patch_split_net {net driver group_size} {
    set block [ord::get_db_block]
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} { return "" }
    lassign [$driver getLocation] driver_x driver_y
    set sinks {}
    foreach sink [$net getITerms] {
        if {[$sink getIoType] ne "INPUT"} continue
        lassign [[$sink getInst] getLocation] x y
        lappend sinks [list $sink $x $y]
    }
    if {[llength $sinks] < 2} { return "" }
    set xs [lmap entry $sinks { lindex $entry 1 }]
    set ys [lmap entry $sinks { lindex $entry 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set groups [expr {max(2, int(ceil([llength $sinks] / double($group_size))))}]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    set chunks {}
    for {set i 0} {$i < [llength $sorted]} {incr i $size} {
        lappend chunks [lrange $sorted $i [expr {$i + $size - 1}]]
    }
    if {[llength $chunks] < 2} { return "" }
    set centres {}
    set nearest 0
    set nearest_distance ""
    foreach chunk $chunks {
        set sum_x 0
        set sum_y 0
        foreach entry $chunk { incr sum_x [lindex $entry 1]; incr sum_y [lindex $entry 2] }
        set cx [expr {$sum_x / [llength $chunk]}]
        set cy [expr {$sum_y / [llength $chunk]}]
        set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
            set nearest [llength $centres]
            set nearest_distance $distance
        }
        lappend centres [list $cx $cy]
    }
    set moved 0
    set twins {}
    for {set i 0} {$i < [llength $chunks]} {incr i} {
        if {$i == $nearest} continue
        lassign [lindex $centres $i] cx cy
        set twin_name patch_split_[incr ::patch_twins]
        set twin [odb::dbInst_create $block [$driver getMaster] $twin_name]
        set twin_net [odb::dbNet_create $block ${twin_name}_net]
        $twin_net setSigType [$net getSigType]
        $twin setLocation $cx $cy
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect $input
        [$twin findITerm Y] connect $twin_net
        foreach entry [lindex $chunks $i] {
            set sink [lindex $entry 0]
            $sink disconnect
            $sink connect $twin_net
            incr moved
        }
        lappend twins "$twin_name ([llength [lindex $chunks $i]])"
    }
    return [format "%d loads: %d stay with %s (%s), %d moved to %s" [llength $sinks] \
        [expr {[llength $sinks] - $moved}] [$driver getName] [[$driver getMaster] getName] $moved [join $twins ", "]]
}
set ::patch_twins 0

# Data nets with a pin over the limit, driven by a buffer or an inverter,
# in groups of about 30 loads. The nets are taken from one reading before
# any edit, so that a twin's net is not split again on a stale reading (a
# first version, run on run 13's database, split one net three times
# over). A net with another kind of driver is listed and left.
proc patch_split_data {limit} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach name [patch_slew_pins $limit] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set sta_net [get_nets -quiet -of_objects $pin]
        if {![llength $sta_net]} continue
        set net [$block findNet [get_full_name $sta_net]]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] [list $net $name]
    }
    set count 0
    dict for {net_name entry} $nets {
        lassign $entry net name
        set driver [eco_clock_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            puts "patch: net $net_name, pin $name over $limit ps, has no buffer or inverter driver; left as it is"
            continue
        }
        set done [patch_split_net $net $driver 30]
        if {$done eq ""} {
            puts "patch: net $net_name, pin $name over $limit ps, cannot be split; left as it is"
            continue
        }
        incr count
        puts "patch: net $net_name, pin $name over $limit ps, $done"
    }
    return $count
}

# Clock leaves with a register clock pin over the limit at the slow
# corner, driven by a buffer, in groups of about 8 registers. The routed
# repair's own leaf split (eco_clock_split) moves the registers farther
# than half the farthest one; on run 13's leaf of 12 port registers the
# buffer stood apart from all of them, every register was "far", and it
# split nothing.
proc patch_split_clock {limit} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] [list $net [get_full_name $pin] $slew]
    }
    set count 0
    dict for {net_name entry} $nets {
        lassign $entry net name slew
        set driver [eco_clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts [format "patch: clock net %s, %.1f ps at %s, has no buffer driver; left as it is" $net_name $slew $name]
            continue
        }
        set done [patch_split_net $net $driver 8]
        if {$done eq ""} {
            puts [format "patch: clock net %s, %.1f ps at %s, cannot be split; left as it is" $net_name $slew $name]
            continue
        }
        incr count
        puts [format "patch: clock net %s, %.1f ps at %s, %s" $net_name $slew $name $done]
    }
    return $count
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

set clock_splits [patch_split_clock $patch_clock_limit]
set data_splits  [patch_split_data $patch_slew_limit]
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

# Every signal wire goes, and the router lays all nets again along the
# kept guides, in the one detailed_route of this session, as the routed
# repair does (flow/eco.tcl). Routing the changed nets alone stopped with
# DRT-1231 (a pin without an access point) at scan pins of flops that the
# patch had not touched, on run 13's database and on run 14's, before the
# trim and after it, with the supply keep-outs and without them; removing
# the named pins' wires too and routing again stopped three times at
# three other pins on run 14, and a routing of every net that followed in
# the same session, after those stops, ended with 2,421 markers. The
# routed repair's routing of every net, the first in its session, ended
# with none on runs 13 and 14. If the router stops or leaves a marker, the
# patch is dropped and the routed repair's database goes on to the trim
# unchanged.
proc patch_markers {} {
    set report $::env(REPORTS_DIR)/5_4_patch_drc.rpt
    if {![file exists $report]} { return -1 }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

source $::env(AMVR_ROOT)/flow/supply_keepout.tcl
set routed [expr {![dict size $changed_nets]}]
if {$routed} {
    puts "patch: nothing changed; no routing"
} else {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
    }
    puts "patch: wires of $destroyed signal nets removed; detailed routing along the guides"
    amvr_keepout_add
    file delete -force $::env(REPORTS_DIR)/5_4_patch_drc.rpt
    if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_patch_drc.rpt \
            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
        puts "patch: the router stopped: $message"
    } else {
        set routed 1
    }
    amvr_keepout_remove
    if {$routed} {
        set markers [patch_markers]
        puts "patch: the router ended with $markers markers"
        if {$markers != 0} { set routed 0 }
    }
}

if {!$routed} {
    puts "patch: the changed nets could not be routed clean; the patch is dropped and 5_4_eco.odb goes on unchanged as 5_4_patch.odb"
    file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_patch.odb
    exit 0
}

filler_placement $::env(FILL_CELLS)
global_connect

# Written before any extraction, which drops the router's patch wires
orfs_write_db $::env(RESULTS_DIR)/5_4_patch.odb
