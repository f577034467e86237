# ============================================================================
# mend.tcl -- cells moved off the supply via landings, and their nets routed
# ============================================================================
# Run by make mend through the flow's run target, on the database that goes
# on to the trim (5_4_patch.odb), before any cell is swapped. It writes
# 5_4_mend.odb.
#
# The M2 to M5 supply stacks land on M3 at every rail of their net, 378 nm
# wide and 28 nm tall. The SE pin of SDFH is an M2 bar 36 to 54 nm from the
# cell's edge, so a V2 on it under a landing of the rail at that edge puts
# its M3 enclosure about 14 nm from the landing, where 18 nm are needed. The
# router checks pin access once for each class of identical placements, so
# such a V2 is not barred by the landing, and the M3 keep-outs of
# flow/supply_keepout.tcl only raise its cost. Where the routing that made
# this database still left markers between a landing and a signal net, each
# cell of that net whose M2 pins lie within reach of a landing is moved to
# the nearest free place on the rows around it where none of its M2 pins
# does, and the nets on the moved cells are routed again.
#
# The same session mends the clock items that sign-off judges on the
# routed tree and that the patch leaves when it is dropped: clock leaves
# and data nets over a slew limit, and port registers clocked far from
# their mean (flow/mend_clock.tcl).
#
# MEND_PHASE first: the moves and the clock edits, timed on the kit's
#   extraction of 5_4_patch.odb (5_4_mend.spef), legalized around every
#   cell that was there, with new global routes for the changed nets
#   (5_4_mend_placed.odb); with nothing to mend, 5_4_patch.odb goes on as
#   5_4_mend.odb.
# MEND_PHASE all: in a session of its own, every signal wire goes and the
#   router lays all nets again along the kept guides, as the routed repair
#   does (flow/eco.tcl). Routing the changed nets alone, with every other
#   wire kept, stopped after its second pass with DRT-1231 (no access
#   point) at the D pin of a flop that the mend had not touched, on run
#   17's database, as it had on the patch's databases of runs 13 and 14.

source $::env(SCRIPTS_DIR)/load.tcl
set mend_phase $::env(MEND_PHASE)
if {$mend_phase ni {first all}} { error "mend: MEND_PHASE $mend_phase is neither first nor all" }

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file delete -force $results/5_4_mend.odb

proc mend_markers {report} {
    if {![file exists $report]} { error "mend: no router report $report" }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set markers {}
    set type ""
    set nets {}
    set sources ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
            set nets {}
            set sources ""
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { string map {\\ ""} $name }]
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $layer $nets [expr {[string first obstruction $sources] >= 0}] $x0 $y0 $x1 $y1]
        } elseif {[string trim $line] ne ""} {
            error "mend: unread line in $report: $line"
        }
    }
    return $markers
}

# ----------------------------------------------------------------------------
# Second phase: every net routed again
# ----------------------------------------------------------------------------
if {$mend_phase eq "all"} {
    load_design 5_4_mend_placed.odb 5_1_grt.sdc
    set block [ord::get_db_block]
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
    }
    puts "mend: wires of $destroyed signal nets removed; detailed routing along the guides"
    source $::env(AMVR_ROOT)/flow/supply_keepout.tcl
    amvr_keepout_add
    detailed_route -output_drc $reports/5_4_mend_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    amvr_keepout_remove
    puts "mend: the routing of every net ended with [llength [mend_markers $reports/5_4_mend_drc.rpt]] markers"
    filler_placement $::env(FILL_CELLS)
    global_connect
    orfs_write_db $results/5_4_mend.odb
    exit 0
}

# ----------------------------------------------------------------------------
# First phase: the markers of the routing that made 5_4_patch.odb
# ----------------------------------------------------------------------------
# The patch either routes clean or is dropped, in which case 5_4_patch.odb
# is a copy of 5_4_eco.odb and the routed repair's report holds its markers.
proc mend_same_file {a b} {
    if {[file size $a] != [file size $b]} { return 0 }
    set ca [open $a rb]
    set cb [open $b rb]
    set same 1
    while {$same && ![eof $ca]} {
        if {[read $ca 1048576] ne [read $cb 1048576]} { set same 0 }
    }
    close $ca
    close $cb
    return $same
}
if {[mend_same_file $results/5_4_patch.odb $results/5_4_eco.odb]} {
    set source_report $reports/5_4_eco_drc.rpt
} else {
    set source_report $reports/5_4_patch_drc.rpt
}
set markers [mend_markers $source_report]
puts "mend: [llength $markers] markers in [file tail $source_report]"

load_design 5_4_patch.odb 5_1_grt.sdc
set spef $results/5_4_mend.spef
if {![file exists $spef]} { error "mend: no extraction $spef" }
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
source $::env(AMVR_ROOT)/constraints/amvr_flow.sdc
source $::env(AMVR_ROOT)/flow/eco_clock.tcl
source $::env(AMVR_ROOT)/flow/mend_clock.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc dbu {um} { return [expr {round($um * $::dbu)}] }

# Supply via landings on M3, as boxes {x0 y0 x1 y1}
set m3 [[ord::get_db_tech] findLayer M3]
set landings {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            lassign [$sbox getViaXY] x y
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] ne $m3} continue
                lappend landings [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                                      [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
            }
        }
    }
}
if {![llength $landings]} { error "mend: the grid has no via landing on M3" }
set landings [lsort -unique $landings]
# Landings by row edge, for the test below
set landing_rows [dict create]
foreach box $landings {
    lassign $box x0 y0 x1 y1
    dict lappend landing_rows [expr {($y0 + $y1) / 2}] $box
}
puts "mend: [llength $landings] M3 landings on [dict size $landing_rows] row edges"
# Row edges lie on the row pitch from the lowest one
set edge_step [[[lindex [$block getRows] 0] getSite] getHeight]
set edge_base [tcl::mathfunc::min {*}[dict keys $landing_rows]]
set edge_reach [dbu 0.200]
dict for {edge boxes} $landing_rows {
    if {($edge - $edge_base) % $edge_step} { error "mend: a landing at y $edge lies off the row edges" }
}

# A V2 on an M2 pin shape reaches a landing if the pin lies within 27 nm of
# the landing across (the M3 enclosure's half width of 9 nm and the M3
# spacing of 18 nm) and within 40 nm of it upright (SE: 22 nm; D and SI,
# 94 nm, are clear).
set reach_x [dbu 0.027]
set reach_y [dbu 0.040]
proc mend_pin_boxes {master orient x y} {
    set w [$master getWidth]
    set h [$master getHeight]
    set boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M2"} continue
                set bx0 [$box xMin]; set by0 [$box yMin]; set bx1 [$box xMax]; set by1 [$box yMax]
                switch -- $orient {
                    R0   { set b [list [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]] }
                    MX   { set b [list [expr {$x + $bx0}] [expr {$y + $h - $by1}] [expr {$x + $bx1}] [expr {$y + $h - $by0}]] }
                    MY   { set b [list [expr {$x + $w - $bx1}] [expr {$y + $by0}] [expr {$x + $w - $bx0}] [expr {$y + $by1}]] }
                    R180 { set b [list [expr {$x + $w - $bx1}] [expr {$y + $h - $by1}] [expr {$x + $w - $bx0}] [expr {$y + $h - $by0}]] }
                    default { error "mend: orientation $orient" }
                }
                lappend boxes $b
            }
        }
    }
    return $boxes
}
proc mend_at_risk {master orient x y} {
    foreach pin [mend_pin_boxes $master $orient $x $y] {
        lassign $pin px0 py0 px1 py1
        set k0 [expr {int(ceil(double($py0 - $::edge_reach - $::edge_base) / $::edge_step))}]
        set k1 [expr {int(floor(double($py1 + $::edge_reach - $::edge_base) / $::edge_step))}]
        for {set k $k0} {$k <= $k1} {incr k} {
            set edge [expr {$::edge_base + $k * $::edge_step}]
            if {![dict exists $::landing_rows $edge]} continue
            foreach box [dict get $::landing_rows $edge] {
                lassign $box lx0 ly0 lx1 ly1
                if {$px1 + $::reach_x <= $lx0 || $px0 - $::reach_x >= $lx1} continue
                set gap [expr {max($py0 - $ly1, $ly0 - $py1)}]
                if {$gap < $::reach_y} { return 1 }
            }
        }
    }
    return 0
}

# The cells to move: on a signal net of a marker that lies within 60 nm of
# a landing, the cells whose M2 pins lie within 0.3 um of the marker and
# within reach of a landing
set near [dbu 0.060]
set around [dbu 0.3]
set movers [dict create]
set landing_markers 0
set other_markers 0
foreach marker $markers {
    lassign $marker type layer nets obstruction x0 y0 x1 y1
    set mx0 [dbu $x0]; set my0 [dbu $y0]; set mx1 [dbu $x1]; set my1 [dbu $y1]
    set at_landing 0
    if {$layer eq "M3"} {
        foreach box $landings {
            lassign $box lx0 ly0 lx1 ly1
            if {$mx1 + $near >= $lx0 && $mx0 - $near <= $lx1 && $my1 + $near >= $ly0 && $my0 - $near <= $ly1} { set at_landing 1; break }
        }
    }
    if {!$at_landing} {
        incr other_markers
        puts "mend: marker left alone (not at a supply landing): $type on $layer at $x0 $y0 $x1 $y1, nets $nets"
        continue
    }
    incr landing_markers
    foreach name $nets {
        if {$name in {VDD VSS}} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "mend: no net $name" }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $movers [$inst getName]]} continue
            lassign [$inst getLocation] ix iy
            set master [$inst getMaster]
            set close 0
            foreach pin [mend_pin_boxes $master [$inst getOrient] $ix $iy] {
                lassign $pin px0 py0 px1 py1
                if {$px1 + $around >= $mx0 && $px0 - $around <= $mx1 && $py1 + $around >= $my0 && $py0 - $around <= $my1} { set close 1 }
            }
            if {$close && [mend_at_risk $master [$inst getOrient] $ix $iy]} {
                dict set movers [$inst getName] $inst
            }
        }
    }
}
puts "mend: $landing_markers markers at supply landings, $other_markers elsewhere; cells to move: [lsort [dict keys $movers]]"
if {$landing_markers && ![dict size $movers]} { error "mend: markers at supply landings, but no cell of their nets within reach of a landing" }

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------
remove_fillers

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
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

set changed_nets [dict create]
if {[dict size $movers]} {
    # Occupied spans of the rows within reach of the cells to move, by the
    # row's y
    # The search looks 12 um and 4 rows away, and 30 um and 10 rows if that
    # finds no place
    set window_x [dbu 30.0]
    set window_rows 10
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] rx ry
        set rh [[$row getSite] getHeight]
        set wanted 0
        dict for {name inst} $movers {
            lassign [$inst getLocation] ix iy
            if {abs($ry - $iy) <= $window_rows * $rh} { set wanted 1 }
        }
        if {$wanted} { dict set rows $ry [list $rx [$row getSpacing] [$row getSiteCount] [$row getOrient] $rh] }
    }
    set row_low  [tcl::mathfunc::min {*}[dict keys $rows]]
    set row_high [tcl::mathfunc::max {*}[lmap ry [dict keys $rows] { expr {$ry + [lindex [dict get $rows $ry] 4]} }]]
    set taken [dict create]
    proc mend_take {box name} {
        if {[$box yMax] <= $::row_low || [$box yMin] >= $::row_high} return
        dict for {ry row} $::rows {
            set rh [lindex $row 4]
            if {[$box yMin] < $ry + $rh && [$box yMax] > $ry} {
                dict lappend ::taken $ry [list [$box xMin] [$box xMax] $name]
            }
        }
    }
    foreach inst [$block getInsts] { mend_take [$inst getBBox] [$inst getName] }
    foreach blockage [$block getBlockages] { mend_take [$blockage getBBox] blockage }

    proc mend_free {ry x0 x1 self} {
        if {![dict exists $::taken $ry]} { return 1 }
        foreach span [dict get $::taken $ry] {
            lassign $span s0 s1 name
            if {$name eq $self} continue
            if {$x0 < $s1 && $x1 > $s0} { return 0 }
        }
        return 1
    }

    dict for {name inst} $movers {
        set master [$inst getMaster]
        set w [$master getWidth]
        set h [$master getHeight]
        lassign [$inst getLocation] ix iy
        set best {}
        foreach {search_rows search_x} [list 4 [dbu 12.0] $window_rows $window_x] {
            set best_cost {}
            foreach ry [lsort -integer [dict keys $rows]] {
                lassign [dict get $rows $ry] rx step count orient rh
                if {abs($ry - $iy) > $search_rows * $rh || $rh != $h} continue
                set first [expr {max(0, int(ceil(double($ix - $search_x - $rx) / $step)))}]
                set last  [expr {min($count - $w / $step, int(floor(double($ix + $search_x - $rx) / $step)))}]
                for {set k $first} {$k <= $last} {incr k} {
                    set x [expr {$rx + $k * $step}]
                    set cost [expr {abs($x - $ix) + abs($ry - $iy)}]
                    if {$best_cost ne "" && $cost >= $best_cost} continue
                    if {![mend_free $ry $x [expr {$x + $w}] $name]} continue
                    if {[mend_at_risk $master $orient $x $ry]} continue
                    set best [list $x $ry $orient]
                    set best_cost $cost
                }
            }
            if {[llength $best]} break
        }
        if {![llength $best]} { error "mend: no free place clear of the landings within 30 um and $window_rows rows of $name" }
        lassign $best x y orient
        puts [format "mend: %s (%s) moved from %.3f %.3f %s to %.3f %.3f %s" $name [$master getName] \
            [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}] [$inst getOrient] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
        # The spans that it leaves and takes
        foreach ry [dict keys $taken] {
            dict set taken $ry [lsearch -all -inline -not -index 2 [dict get $taken $ry] $name]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        dict lappend taken $y [list $x [expr {$x + $w}] $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
        }
    }
}

# ----------------------------------------------------------------------------
# Clock edits
# ----------------------------------------------------------------------------
set splits [mend_split 60.0 300.0]
lassign [mend_port_clocks {clk_core clk_reg} 38.0] delays leaf_moves
puts "mend: $splits nets split, $delays clock delay buffers, $leaf_moves port registers moved to another leaf"

if {![dict size $movers] && !$splits && !$delays && !$leaf_moves} {
    puts "mend: nothing to mend; 5_4_patch.odb goes on unchanged as 5_4_mend.odb"
    file copy -force $results/5_4_patch.odb $results/5_4_mend.odb
    exit 0
}

# Every cell that was there keeps its place (the moved ones theirs, which
# are free and on the sites); the new ones are legalized around them
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
if {[catch {detailed_placement} message]} {
    puts "mend: detailed_placement in the default window failed ($message); wider search"
    detailed_placement -max_displacement {200 100}
}
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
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
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "mend: [dict size $movers] cells moved; [dict size $changed_nets] nets with new global routes"
orfs_write_db $results/5_4_mend_placed.odb
