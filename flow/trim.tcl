# ============================================================================
# trim.tcl -- threshold-voltage trim of the routed and repaired database
# ============================================================================
# Run by make trim through the flow's run target, on the mended database
# (5_4_mend.odb, flow/mend.tcl). It swaps cells only for their twins of another
# threshold voltage, whose pins and outline are the same (eco_same_shapes
# below checks each one), so no cell moves and no wire changes, and the
# routed database stays as the router left it.
#
#  1. Port registers clocked later than the clock's mean arrival plus a
#     tolerance get a faster clock branch: the clock cells above them that
#     serve no port register clocked early move to SLVT, one at a time,
#     nearest to the registers first.
#  2. Setup: cells on paths that miss the setup margin move one threshold
#     voltage faster (RVT to LVT, LVT to SLVT); a swapped cell that then
#     lies on a path under the hold margin at either corner is swapped back
#     and left alone.
#  3. Hold: cells on paths that miss the hold margin, the launching flop
#     among them, move one threshold voltage slower, unless a setup path
#     through the cell then falls under the setup margin; an endpoint left
#     under the margin then tries its capturing flop one step slower.
#  4. Slew: the driver of a net with a pin over the slew limit up to two
#     steps faster.
#
# Timing is read at both corners of the flow (slow and fast) on the
# extraction that flow/trim_extract.tcl writes beforehand with the kit's
# rules, and with the flow's constraints, whose scan enable is free, so
# that shift paths are timed too. The typical corner is not loaded.

# Two sessions, TRIM_PHASE setup (steps 1 and 2, on 5_4_mend.odb, written
# as 5_5_trim_setup.odb) and hold (steps 3 and 4, on that, written as
# 5_route.odb, which the finishing stage takes on). In one
# session, the timer's incremental state after many swaps went wrong on
# run 13: one hold round read setup at -767.9 ps, and undoing the swap did
# not bring it back. The hold session starts from a fresh reading and
# leaves alone every cell that the setup session swapped, so no swap is
# reverted across sessions. That alone did not cure it (the hold session
# met the same -767.9 ps at the same swap), but a full update of the
# timer did, so every reading after a swap starts from one
# (trim_full_update below).
set trim_phase [expr {[info exists ::env(TRIM_PHASE)] ? $::env(TRIM_PHASE) : ""}]
if {$trim_phase ni {setup hold}} { error "trim: TRIM_PHASE is '$trim_phase', not setup or hold" }
set trim_swapped_list $::env(RESULTS_DIR)/5_5_trim_setup.swaps

source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {$trim_phase eq "setup" ? "5_4_mend.odb" : "5_5_trim_setup.odb"}] 5_1_grt.sdc
source $::env(AMVR_ROOT)/flow/eco_clock.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Margins in ps over the flow's own timing, and the port registers'
# tolerance after their clock's mean arrival (sign-off allows 50 ps)
set trim_setup_margin   3.0
set trim_hold_margin    4.0
set trim_port_tolerance 42.0

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# flow/trim_extract.tcl wrote the extraction in a session of its own; each
# corner reads it on its own.
set spef $::env(RESULTS_DIR)/5_5_trim.spef
if {![file exists $spef]} { error "trim: no extraction $spef" }
read_spef -corner slow $spef
read_spef -corner fast $spef

set ::clock_tree_built 1
source $::env(AMVR_ROOT)/constraints/amvr_flow.sdc

proc trim_report {label} {
    puts "trim: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -group_path_count 5 -format end -digits 1
    puts "trim: $label, slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
trim_report "before"
set slew_before [sta::max_slew_violation_count]
set cap_before  [sta::max_capacitance_violation_count]

# ----------------------------------------------------------------------------
# Threshold-voltage twins
# ----------------------------------------------------------------------------
proc eco_same_shapes {old_name new_master} {
    set old [[ord::get_db] findMaster $old_name]
    if {$old eq "NULL" || [$old getWidth] != [$new_master getWidth] || [$old getHeight] != [$new_master getHeight]} {
        return 0
    }
    foreach mterm [$old getMTerms] {
        set other [$new_master findMTerm [$mterm getName]]
        if {$other eq "NULL"} { return 0 }
        set shapes_old [lsort [lmap mpin [$mterm getMPins] { lmap box [$mpin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]]
        set shapes_new [lsort [lmap mpin [$other getMPins] { lmap box [$mpin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]]
        if {$shapes_old ne $shapes_new} { return 0 }
    }
    return 1
}

set trim_order {R L SL}
# The twin of a master one step faster (+1) or slower (-1), or "" if none
proc trim_twin {master step} {
    global trim_order
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name - stem vt]} { return "" }
    set index [expr {[lsearch $trim_order $vt] + $step}]
    if {$index < 0 || $index >= [llength $trim_order]} { return "" }
    set twin [[ord::get_db] findMaster $stem[lindex $trim_order $index]]
    if {$twin eq "NULL" || ![eco_same_shapes $name $twin]} { return "" }
    return $twin
}

# Swaps made here, by instance: the master that it had before
set trim_original [dict create]
set trim_swaps 0
proc trim_swap {inst master} {
    global trim_original trim_swaps
    set name [$inst getName]
    if {![dict exists $trim_original $name]} { dict set trim_original $name [[$inst getMaster] getName] }
    # the timer follows the database's master swap
    if {![$inst swapMaster $master]} { error "trim: $name cannot take [$master getName]" }
    incr trim_swaps
}

# ----------------------------------------------------------------------------
# 1. Late port registers
# ----------------------------------------------------------------------------
# The clock cells above a clock pin, nearest first
proc trim_clock_cells {iterm} {
    set cells {}
    set seen {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} { set driver $other; break }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]]} break
        dict set seen [$inst getName] 1
        lappend cells $inst
        # the clock input of a buffer (A) or a clock gate (CLK)
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
        if {$iterm eq "NULL"} break
    }
    return $cells
}

proc trim_port_registers {} {
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk_core clk_reg scan_en test_mode rst_core_n rst_reg_n}} continue
        lappend ports $port
    }
    lappend ports {*}[all_outputs]
    return [eco_clock_port_registers $ports]
}

proc trim_port_clocks {tolerance} {
    global block
    set registers [trim_port_registers]
    puts "trim: [llength $registers] port registers"
    set clocks {clk_core clk_reg}
    foreach clock $clocks { dict set means $clock [mean_clock_arrival $clock slow] }
    set tried [dict create]
    for {set round 0} {$round < 40} {incr round} {
        # arrivals and their clock
        set late {}
        set early {}
        foreach pin $registers {
            foreach clock $clocks {
                set arrival [eco_clock_arrival $pin $clock]
                if {$arrival ne ""} break
            }
            if {$arrival eq ""} continue
            set mean [dict get $means $clock]
            if {$arrival > $mean + $tolerance} { lappend late [list $pin $arrival $mean] }
            if {$arrival < $mean - $tolerance + 10} { lappend early $pin }
        }
        if {![llength $late]} {
            puts "trim: no port register clocked more than $tolerance ps after its clock's mean"
            return
        }
        # clock cells above the early registers stay as they are
        set barred [dict create]
        foreach pin $early {
            set inst [sta::sta_to_db_inst [$pin instance]]
            foreach cell [trim_clock_cells [$inst findITerm [get_property $pin lib_pin_name]]] { dict set barred [$cell getName] 1 }
        }
        # the latest register's branch, nearest cell first
        set worst [lindex [lsort -real -decreasing -index 1 $late] 0]
        lassign $worst pin arrival mean
        set inst [sta::sta_to_db_inst [$pin instance]]
        set swapped ""
        foreach cell [trim_clock_cells [$inst findITerm [get_property $pin lib_pin_name]]] {
            if {[dict exists $barred [$cell getName]] || [dict exists $tried [$cell getName]]} continue
            set twin [trim_twin [$cell getMaster] 1]
            if {$twin eq ""} continue
            # up to SLVT in one step
            set next [trim_twin $twin 1]
            if {$next ne ""} { set twin $next }
            dict set tried [$cell getName] 1
            trim_swap $cell $twin
            set swapped [$cell getName]
            break
        }
        if {$swapped eq ""} {
            puts [format "trim: %d port registers late, latest %s at %.1f ps (mean %.1f ps); no clock cell left to swap" \
                [llength $late] [get_full_name $pin] $arrival $mean]
            return
        }
        sta::worst_slack_cmd max
        puts [format "trim: %d port registers late, latest %s at %.1f ps (mean %.1f ps): %s to SLVT, now %.1f ps" \
            [llength $late] [get_full_name $pin] $arrival $mean $swapped [eco_clock_arrival $pin $clock]]
    }
}

if {$trim_phase eq "setup"} {
    trim_port_clocks $trim_port_tolerance
    trim_report "after the port clocks"
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# The instances that drive the points of a path's data part, launching
# flop included (its points start at the launching clock pin)
proc trim_path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        if {[get_property $pin direction] ne "output"} continue
        lappend cells [sta::sta_to_db_inst [$pin instance]]
    }
    return $cells
}

# After a run of swaps the timer's incremental update can go wrong: on run
# 13 one hold swap read the worst setup at -767.9 ps, undoing it did not
# bring it back, and a full update of the same state read +3.2 ps. Every
# reading after a swap therefore starts from a full update.
proc trim_full_update {} {
    sta::find_timing_cmd 1
}

proc trim_worst {side} {
    trim_full_update
    return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

# ----------------------------------------------------------------------------
# 2. Setup
# ----------------------------------------------------------------------------
set no_faster [dict create]
for {set round 0} {$trim_phase eq "setup" && $round < 30} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $trim_setup_margin]
    if {![llength $ends]} break
    # the cells of every path first: a swap makes the paths found stale
    set cells [dict create]
    foreach path_end $ends {
        foreach inst [trim_path_cells $path_end] { dict set cells [$inst getName] $inst }
    }
    set round_swaps {}
    foreach inst [dict values $cells] {
        if {[dict exists $no_faster [$inst getName]]} continue
        set twin [trim_twin [$inst getMaster] 1]
        if {$twin eq ""} continue
        lappend round_swaps [list $inst [[$inst getMaster] getName]]
        trim_swap $inst $twin
    }
    if {![llength $round_swaps]} break
    trim_full_update
    # a swap whose cell now lies on a hold miss is undone, and not tried again
    set hold_ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $trim_hold_margin]
    set on_hold [dict create]
    foreach path_end $hold_ends {
        foreach inst [trim_path_cells $path_end] { dict set on_hold [$inst getName] 1 }
    }
    set undone 0
    foreach swap $round_swaps {
        lassign $swap inst old
        if {![dict exists $on_hold [$inst getName]]} continue
        trim_swap $inst [[ord::get_db] findMaster $old]
        dict set no_faster [$inst getName] 1
        incr undone
    }
    puts [format "trim: setup round %d, %d endpoints under the margin, %d cells faster, %d undone for hold; setup %.1f ps, hold %.1f ps" \
        $round [llength $ends] [llength $round_swaps] $undone [trim_worst max] [trim_worst min]]
}
if {$trim_phase eq "setup"} {
    trim_report "after setup"
    set channel [open $trim_swapped_list w]
    puts $channel [join [dict keys $trim_original] \n]
    close $channel
}

# ----------------------------------------------------------------------------
# 3. Hold
# ----------------------------------------------------------------------------
set no_slower [dict create]
set no_slower_capture [dict create]
if {$trim_phase eq "hold"} {
    set channel [open $trim_swapped_list]
    foreach name [split [read $channel] \n] { if {$name ne ""} { dict set no_slower $name 1; dict set no_slower_capture $name 1 } }
    close $channel
    puts "trim: [dict size $no_slower] cells swapped by the setup session are left alone"
}
set setup_before_hold [trim_worst max]
for {set round 0} {$trim_phase eq "hold" && $round < 30} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $trim_hold_margin]
    if {![llength $ends]} break
    set cells [dict create]
    foreach path_end $ends {
        foreach inst [trim_path_cells $path_end] { dict set cells [$inst getName] $inst }
    }
    # every cell of the round one step slower, then one full update; a
    # swapped cell that lies on a setup path under the margin is undone and
    # not tried again. A reading after each single swap took a full update
    # each (about half a minute at this size), too slow for the stage.
    set round_swaps {}
    foreach inst [dict values $cells] {
        if {[dict exists $no_slower [$inst getName]]} continue
        set twin [trim_twin [$inst getMaster] -1]
        if {$twin eq ""} { dict set no_slower [$inst getName] 1; continue }
        lappend round_swaps [list $inst [[$inst getMaster] getName]]
        trim_swap $inst $twin
    }
    if {![llength $round_swaps]} break
    trim_full_update
    set setup_ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $trim_setup_margin]
    set on_setup [dict create]
    foreach path_end $setup_ends {
        foreach inst [trim_path_cells $path_end] { dict set on_setup [$inst getName] 1 }
    }
    set changed 0
    set undone 0
    foreach swap $round_swaps {
        lassign $swap inst old
        dict set no_slower [$inst getName] 1
        if {[dict exists $on_setup [$inst getName]]} {
            trim_swap $inst [[ord::get_db] findMaster $old]
            incr undone
        } else {
            incr changed
        }
    }
    # the block's worst setup, which the paths found may not show for a
    # cell whose delay reaches other paths through the clock: if the round
    # still takes it under the floor, the whole round is undone
    set floor [expr {min($trim_setup_margin, $setup_before_hold)}]
    set global [trim_worst max]
    if {$global < $floor} {
        puts [format "trim: hold round %d took the worst setup to %.1f ps; its %d swaps are undone" $round $global $changed]
        foreach swap $round_swaps {
            lassign $swap inst old
            if {[[$inst getMaster] getName] ne $old} { trim_swap $inst [[ord::get_db] findMaster $old] }
        }
        set changed 0
    }
    puts [format "trim: hold round %d, %d endpoints under the margin, %d cells slower, %d undone for setup; setup %.1f ps, hold %.1f ps" \
        $round [llength $ends] $changed $undone [trim_worst max] [trim_worst min]]
    if {!$changed} break
}
# ----------------------------------------------------------------------------
# 3b. Capturing flops
# ----------------------------------------------------------------------------
# An endpoint still under the hold margin whose data part has no slower
# cell left (run 13: a scan link from an RVT flop's QN straight to the SI
# of an LVT flop, at -0.3 ps in sign-off) gets its capturing flop one
# threshold voltage slower, which gives the SI pin a smaller hold time: on
# run 13's final database, read as sign-off reads it at FF, that endpoint
# went from -0.28 to +2.93 ps with the flop in RVT (and to -2.85 ps in
# SLVT). The swap stays only where the endpoint's slack rises, the worst
# hold does not fall and the worst setup stays above the floor; each is
# read after a full update.
set capture_floor [expr {min($trim_setup_margin, $setup_before_hold)}]
set capture_tried [dict create]
for {set round 0} {$trim_phase eq "hold" && $round < 20} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max $trim_hold_margin]
    set candidate ""
    foreach path_end $ends {
        set pin [get_property $path_end endpoint]
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[dict exists $capture_tried [$inst getName]] || [dict exists $no_slower_capture [$inst getName]]} continue
        dict set capture_tried [$inst getName] 1
        set twin [trim_twin [$inst getMaster] -1]
        if {$twin eq ""} continue
        set candidate [list $inst $pin [get_property $path_end slack] $twin]
        break
    }
    if {$candidate eq ""} break
    lassign $candidate inst pin slack_before twin
    set hold_before [trim_worst min]
    set old [[$inst getMaster] getName]
    trim_swap $inst $twin
    set hold_after [trim_worst min]
    set setup_after [trim_worst max]
    set slack_after [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
    set keep [expr {$slack_after > $slack_before && $hold_after >= $hold_before - 0.05 && $setup_after >= $capture_floor}]
    if {!$keep} {
        trim_swap $inst [[ord::get_db] findMaster $old]
        trim_full_update
    }
    puts [format "trim: capturing flop %s %s to %s: endpoint %.2f to %.2f ps, worst hold %.1f to %.1f ps, setup %.1f ps; %s" \
        [$inst getName] $old [$twin getName] $slack_before $slack_after $hold_before $hold_after $setup_after \
        [expr {$keep ? "kept" : "undone"}]]
}

# ----------------------------------------------------------------------------
# 4. Slew
# ----------------------------------------------------------------------------
# The routed repair times the nets that it changes without wire, and run
# 13's left 18 pins over the 320 ps limit at the fast corner (0.3288 ns at
# worst, on the 88 loads of one buffer). In the hold session, the driver
# of each net with a pin over the limit moves one threshold voltage
# faster; a driver that then lies on a hold path under the margin is
# swapped back.
proc trim_slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach {- name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)\s*$} $text] {
        lappend pins $name
    }
    return [lsort -unique $pins]
}

set no_stronger [dict create]
for {set round 0} {$trim_phase eq "hold" && $round < 5} {incr round} {
    set pins [trim_slew_pins]
    if {![llength $pins]} break
    set drivers [dict create]
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            dict set drivers [$inst getName] $inst
        }
    }
    set round_swaps {}
    foreach inst [dict values $drivers] {
        # Two steps at most for each driver: on run 18, one step took the
        # driver of mend_split_9's input net from 374.2 to 323.6 ps
        if {[dict exists $no_stronger [$inst getName]] && [dict get $no_stronger [$inst getName]] >= 2} continue
        dict incr no_stronger [$inst getName]
        set twin [trim_twin [$inst getMaster] 1]
        if {$twin eq ""} continue
        lappend round_swaps [list $inst [[$inst getMaster] getName]]
        trim_swap $inst $twin
    }
    if {![llength $round_swaps]} break
    trim_full_update
    set hold_ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $trim_hold_margin]
    set on_hold [dict create]
    foreach path_end $hold_ends {
        foreach inst [trim_path_cells $path_end] { dict set on_hold [$inst getName] 1 }
    }
    set undone 0
    foreach swap $round_swaps {
        lassign $swap inst old
        if {![dict exists $on_hold [$inst getName]]} continue
        trim_swap $inst [[ord::get_db] findMaster $old]
        incr undone
    }
    if {$undone} { trim_full_update }
    puts [format "trim: slew round %d, %d pins over the limit, %d drivers faster, %d undone for hold; %d pins over after it" \
        $round [llength $pins] [expr {[llength $round_swaps] - $undone}] $undone [sta::max_slew_violation_count]]
}

if {$trim_phase eq "hold"} { trim_report "after hold" }
# The hold session may not lose setup below the margin or below its fresh
# reading at the start
set setup_after [trim_worst max]
if {$setup_after < min($trim_setup_margin, $setup_before_hold) - 0.05} {
    error [format "trim: the hold phase took setup from %.1f to %.1f ps" $setup_before_hold $setup_after]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set counts [dict create]
dict for {name old} $trim_original {
    set new [[[$block findInst $name] getMaster] getName]
    if {$new eq $old} continue
    regexp {_ASAP7_75t_(\w+)$} $old - from
    regexp {_ASAP7_75t_(\w+)$} $new - to
    dict incr counts "$from to $to"
}
puts "trim: [dict size $trim_original] cells touched in $trim_swaps swaps; by threshold voltage: $counts"
if {[sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $cap_before} {
    puts "trim: the swaps added slew or capacitance violations"
}
report_check_types -max_slew -max_capacitance -violators

# Every instance keeps its place and outline; the database is checked
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/[expr {$trim_phase eq "setup" ? "5_5_trim_setup.odb" : "5_route.odb"}]
