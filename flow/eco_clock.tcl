# ============================================================================
# eco_clock.tcl -- clock-pin slew and port-register skew on the routed tree
# ============================================================================

# Arrival of a clock pin at the slow corner, in ps
proc eco_clock_arrival {pin clock} {
    set time [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $time $clock slow]} { return "" }
    return [expr {[dict get $time $clock slow] * 1e12}]
}

proc eco_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return ""
}

# Long leaf nets
# A leaf buffer whose far registers see too slow an edge gets a twin on its
# input net, placed among those registers, which takes them over. On run
# 07's tree, five leaves had registers over 60 ps at the slow corner, and
# their buffers sat up to 70 um from most of their loads.
proc eco_clock_split {limit} {
    set block [ord::get_db_block]
    set split {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {[dict exists $split [$net getName]]} continue
        set driver [eco_clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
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
        if {![llength $far] || [llength $far] == [llength $sinks]} continue
        set sum_x 0
        set sum_y 0
        foreach entry $far { incr sum_x [lindex $entry 2]; incr sum_y [lindex $entry 3] }
        set name eco_clock_split_[dict size $split]
        set twin [odb::dbInst_create $block [$driver getMaster] $name]
        set twin_net [odb::dbNet_create $block ${name}_net]
        $twin_net setSigType CLOCK
        $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect [[$driver findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        foreach entry $far {
            set sink [lindex $entry 1]
            $sink disconnect
            $sink connect $twin_net
        }
        dict set split [$net getName] [llength $far]
        puts [format "eco: clock net %s, slew %.1f ps at %s, %d of %d registers moved to %s" \
            [$net getName] $slew [get_full_name $pin] [llength $far] [llength $sinks] $name]
    }
    return [dict size $split]
}

# Port registers
# A register at the end of a port's worst path whose clock comes more than
# the tolerance before the mean of every register of its clock gets delay
# buffers ahead of its clock pin, one at a time. Sign-off allows 50 ps.
# The register at the far end of each port's worst path
proc eco_clock_port_registers {ports} {
    set found {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set path [find_timing_paths -from $port -path_delay max -group_path_count 1]
            if {![llength $path]} continue
            set pin [get_property $path endpoint]
        } else {
            set path [find_timing_paths -to $port -path_delay max -group_path_count 1]
            if {![llength $path]} continue
            set pin [get_property $path startpoint]
        }
        if {[$pin is_top_level_port]} continue
        foreach clock_pin [get_pins -quiet -of_objects [$pin instance]] {
            if {[get_property $clock_pin is_register_clock]} {
                dict set found [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return [dict values $found]
}

proc eco_clock_port_delay {clocks tolerance cell limit} {
    set block [ord::get_db_block]
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk_core clk_reg scan_en test_mode}} continue
        lappend ports $port
    }
    lappend ports {*}[all_outputs]
    set registers [eco_clock_port_registers $ports]
    puts "eco: [llength $registers] port registers"
    set master [[ord::get_db] findMaster $cell]
    set added 0
    foreach clock $clocks { dict set means $clock [mean_clock_arrival $clock slow] }
    foreach pin $registers {
        set arrival ""
        foreach clock $clocks {
            set arrival [eco_clock_arrival $pin $clock]
            if {$arrival ne ""} break
        }
        if {$arrival eq ""} continue
        set mean [dict get $means $clock]
        if {$arrival >= $mean - $tolerance} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set before $arrival
        for {set i 0} {$i < $limit && $arrival < $mean - $tolerance} {incr i} {
            set name eco_port_delay_$added
            set buffer [odb::dbInst_create $block $master $name]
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
            set arrival [eco_clock_arrival $pin $clock]
        }
        puts [format "eco: %s port register %s at %.1f ps, mean %.1f ps, %d delay buffers, now %.1f ps" \
            $clock [get_full_name $pin] $before $mean $i $arrival]
    }
    return $added
}
