# ============================================================================
# mend_clock.tcl -- slew splits and port-register clocks for flow/mend.tcl
# ============================================================================
# Sourced by flow/mend.tcl on the database that goes on to the trim, timed
# on the kit's extraction of it. The patch (flow/patch.tcl) splits nets over
# a slew limit, but it is dropped whole when its routing leaves a marker,
# and the routed repair (flow/eco.tcl) delays only the register at the end
# of each port's worst path. The sign-off check 'clocks' holds every
# register on a port path within 50 ps of their mean arrival at every
# corner. On run 17's final database it found 10 of 365 such registers of
# clk_core more than 50 ps early at SS (the result link's registers behind
# res_ready, all but its worst), u_hash.read_issued[0] 54.9 and 58.6 ps
# late at TT and FF, and 33 clock pins over 60 ps of slew at TT on one leaf
# of the result link. The mend routes every net again anyway, so these get
# their cells here, before that routing.

# Arrival of a clock pin at a corner of the flow (slow or fast), in ps
proc mend_arrival {pin clock corner} {
    set time [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $time $clock $corner]} { return "" }
    return [expr {[dict get $time $clock $corner] * 1e12}]
}

# Pins over a slew limit, from the timer's violator report; the limit is
# lowered for the reading only, and the library's is set back after it
# (as flow/patch.tcl reads them)
proc mend_slew_pins {limit} {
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

# A net's loads are cut into groups along the longer side of their box; the
# group nearest the driver stays with it and every other group gets a twin
# of the driver, on the driver's input net, at the group's centre (the
# patch's rule, flow/patch.tcl). Returns what was done, or "".
set ::mend_twins 0
proc mend_split_net {net driver group_size} {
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
        set twin_name mend_split_[incr ::mend_twins]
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

# Clock leaves with a register clock pin over the limit at the slow corner
# (sign-off reads 60 ps at TT, where slews are smaller), driven by a
# buffer, in groups of about 8 registers; data nets over the limit, driven
# by a buffer or an inverter, in groups of about 30 loads.
proc mend_split {clock_limit data_limit} {
    set block [ord::get_db_block]
    set clock_nets [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $clock_limit} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] [list $net [get_full_name $pin] $slew]
    }
    set data_nets [dict create]
    foreach name [mend_slew_pins $data_limit] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set sta_net [get_nets -quiet -of_objects $pin]
        if {![llength $sta_net]} continue
        set net [$block findNet [get_full_name $sta_net]]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $data_nets [$net getName]]} continue
        dict set data_nets [$net getName] [list $net $name]
    }
    set count 0
    dict for {net_name entry} $clock_nets {
        lassign $entry net name slew
        set driver [eco_clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts [format "mend: clock net %s, %.1f ps at %s, has no buffer driver; left as it is" $net_name $slew $name]
            continue
        }
        set done [mend_split_net $net $driver 8]
        if {$done eq ""} {
            puts [format "mend: clock net %s, %.1f ps at %s, cannot be split; left as it is" $net_name $slew $name]
            continue
        }
        incr count
        puts [format "mend: clock net %s, %.1f ps at %s, %s" $net_name $slew $name $done]
    }
    dict for {net_name entry} $data_nets {
        lassign $entry net name
        set driver [eco_clock_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            puts "mend: net $net_name, pin $name over $data_limit ps, has no buffer or inverter driver; left as it is"
            continue
        }
        set done [mend_split_net $net $driver 30]
        if {$done eq ""} {
            puts "mend: net $net_name, pin $name over $data_limit ps, cannot be split; left as it is"
            continue
        }
        incr count
        puts "mend: net $net_name, pin $name over $data_limit ps, $done"
    }
    return $count
}

# Every register on a path from a data input or to an output, as sign-off
# counts them: the endpoints of the timed paths from each input, and the
# startpoints of those to each output (up to 1,000 each)
proc mend_port_registers {} {
    set found [dict create]
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk_core clk_reg scan_en test_mode}} continue
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[$pin is_top_level_port]} continue
            dict set found [get_full_name [$pin instance]] [$pin instance]
        }
    }
    foreach port [all_outputs] {
        foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
            set pin [get_property $path startpoint]
            if {[$pin is_top_level_port]} continue
            dict set found [get_full_name [$pin instance]] [$pin instance]
        }
    }
    set registers {}
    dict for {name instance} $found {
        foreach clock_pin [get_pins -quiet -of_objects $instance] {
            if {[get_property $clock_pin is_register_clock]} { lappend registers $clock_pin }
        }
    }
    return $registers
}

# The cell that gates a clock net: up through buffers to the first driver
# that is not one (a clock gate), or the port's net name
proc mend_clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [eco_clock_driver $net]
        if {$driver eq ""} { return "net [$net getName]" }
        if {![string match BUF* [[$driver getMaster] getName]]} { return "cell [$driver getName]" }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    error "mend: no clock source within 64 buffers"
}

# Arrivals of the port registers of each clock at both corners, and their
# means
proc mend_port_arrivals {registers clocks} {
    set table [dict create]
    foreach pin $registers {
        foreach clock $clocks {
            set slow [mend_arrival $pin $clock slow]
            set fast [mend_arrival $pin $clock fast]
            if {$slow eq "" || $fast eq ""} continue
            dict lappend table $clock [list $pin $slow $fast]
            break
        }
    }
    set means [dict create]
    dict for {clock rows} $table {
        set sum_slow 0.0
        set sum_fast 0.0
        foreach row $rows { set sum_slow [expr {$sum_slow + [lindex $row 1]}]; set sum_fast [expr {$sum_fast + [lindex $row 2]}] }
        dict set means $clock [list [expr {$sum_slow / [llength $rows]}] [expr {$sum_fast / [llength $rows]}]]
    }
    return [list $table $means]
}

# Port registers more than the tolerance from their clock's mean at either
# corner: an early one gets delay buffers on its clock pin (up to three
# BUFx4), a late one moves to the leaf of another clock buffer within 25 um,
# behind the same clock gate, whose output arrives nearer the mean, or,
# with no such leaf, gets a twin of its own leaf buffer beside it.
proc mend_port_clocks {clocks tolerance} {
    set block [ord::get_db_block]
    set registers [mend_port_registers]
    lassign [mend_port_arrivals $registers $clocks] table means
    dict for {clock rows} $table {
        lassign [dict get $means $clock] mean_slow mean_fast
        puts [format "mend: %s, %d port registers, mean arrival %.1f ps slow, %.1f ps fast" $clock [llength $rows] $mean_slow $mean_fast]
    }
    set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set added 0
    set moved 0
    # Leaf buffers of each clock, with their output arrival at both corners
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
        set sta_net [get_nets -quiet -of_objects $pin]
        if {![llength $sta_net]} continue
        set name [get_full_name $sta_net]
        if {[dict exists $leaves $name]} continue
        set out [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
        if {[llength $out] != 1} continue
        set driver [sta::sta_to_db_inst [$out instance]]
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        dict set leaves $name [list $net $driver $out [llength [$net getITerms]] [mend_clock_source $net]]
    }
    dict for {clock rows} $table {
        lassign [dict get $means $clock] mean_slow mean_fast
        foreach row $rows {
            lassign $row pin slow fast
            set early [expr {max($mean_slow - $slow, $mean_fast - $fast)}]
            set late  [expr {max($slow - $mean_slow, $fast - $mean_fast)}]
            set inst [sta::sta_to_db_inst [$pin instance]]
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            if {$early > $tolerance} {
                set before_slow $slow
                set before_fast $fast
                for {set i 0} {$i < 3 && $early > $tolerance} {incr i} {
                    set name mend_port_delay_$added
                    set buffer [odb::dbInst_create $block $delay_master $name]
                    set net [odb::dbNet_create $block ${name}_net]
                    $net setSigType CLOCK
                    $buffer setLocation {*}[$inst getLocation]
                    $buffer setPlacementStatus PLACED
                    [$buffer findITerm A] connect [$iterm getNet]
                    $iterm disconnect
                    [$buffer findITerm Y] connect $net
                    $iterm connect $net
                    incr added
                    sta::worst_slack_cmd max
                    set slow [mend_arrival $pin $clock slow]
                    set fast [mend_arrival $pin $clock fast]
                    set early [expr {max($mean_slow - $slow, $mean_fast - $fast)}]
                }
                puts [format "mend: %s port register %s early, %.1f and %.1f ps (slow, fast); %d delay buffers, now %.1f and %.1f ps" \
                    $clock [get_full_name $pin] $before_slow $before_fast $i $slow $fast]
            } elseif {$late > $tolerance} {
                lassign [$inst getLocation] x y
                set current [$iterm getNet]
                set source [mend_clock_source $current]
                set best ""
                set best_distance ""
                dict for {name leaf} $leaves {
                    lassign $leaf net driver out fanout leaf_source
                    # Only a leaf behind the same clock gate carries the
                    # same clock
                    if {$net eq $current || $fanout > 32 || $leaf_source ne $source || $source eq ""} continue
                    lassign [$driver getLocation] dx dy
                    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                    if {$distance > 25000} continue
                    set out_slow [mend_arrival $out $clock slow]
                    set out_fast [mend_arrival $out $clock fast]
                    if {$out_slow eq "" || $out_fast eq ""} continue
                    # The new leaf's wire adds a few ps beyond the buffer's
                    # output; aim within 25 ps of the mean at both corners
                    if {abs($out_slow + 4 - $mean_slow) > 25 || abs($out_fast + 3 - $mean_fast) > 25} continue
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $leaf
                        set best_distance $distance
                    }
                }
                if {$best eq ""} {
                    # A twin of its leaf buffer, on that buffer's input
                    # net, at the register, drives it alone
                    set driver [eco_clock_driver $current]
                    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                        puts [format "mend: %s port register %s late, %.1f and %.1f ps (slow, fast); no leaf nearer the mean and no buffer driver; left as it is" \
                            $clock [get_full_name $pin] $slow $fast]
                        continue
                    }
                    set name mend_port_leaf_$moved
                    set twin [odb::dbInst_create $block [$driver getMaster] $name]
                    set twin_net [odb::dbNet_create $block ${name}_net]
                    $twin_net setSigType CLOCK
                    $twin setLocation $x $y
                    $twin setPlacementStatus PLACED
                    [$twin findITerm A] connect [[$driver findITerm A] getNet]
                    [$twin findITerm Y] connect $twin_net
                    $iterm disconnect
                    $iterm connect $twin_net
                    incr moved
                    sta::worst_slack_cmd max
                    puts [format "mend: %s port register %s late, %.1f and %.1f ps (slow, fast); no leaf nearer the mean, so a twin of %s (%s) drives it alone, now %.1f and %.1f ps" \
                        $clock [get_full_name $pin] $slow $fast [$driver getName] [[$driver getMaster] getName] \
                        [mend_arrival $pin $clock slow] [mend_arrival $pin $clock fast]]
                    continue
                }
                lassign $best net driver out fanout leaf_source
                $iterm disconnect
                $iterm connect $net
                incr moved
                sta::worst_slack_cmd max
                puts [format "mend: %s port register %s late, %.1f and %.1f ps (slow, fast); moved from %s to %s (%s, %.1f um away), now %.1f and %.1f ps" \
                    $clock [get_full_name $pin] $slow $fast [$current getName] [$net getName] [$driver getName] [expr {$best_distance / 1000.0}] \
                    [mend_arrival $pin $clock slow] [mend_arrival $pin $clock fast]]
            }
        }
    }
    return [list $added $moved]
}
