# ============================================================================
# scan_stitch.tcl -- scan chains stitched by placed location
# ============================================================================
# Chains 0 to C-2 hold the clk_core flops and chain C-1 the clk_reg flops,
# with C taken from the scan_in ports. SDFH has only QN, so every flop
# passes its inverted state to the next one and each chain inverts once per
# flop. A chain never ends on the first stage of a synchronizer, because the
# scan output would then sample an asynchronous input directly.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops of each clock domain
# ----------------------------------------------------------------------------
# The clock net is followed through clock gates and any buffer or inverter
# to the flops' CLK pins. The banks' clock pins are not scan cells.
proc scan_domain_flops {block clock_port} {
    set flops {}
    set visited {}
    set queue [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend flops $inst
            } elseif {[string match fakeram* $master]} {
                continue
            } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                error "scan_stitch: $clock_port reaches [$inst getName] ($master), which is neither a gate nor a flop"
            }
        }
    }
    return $flops
}

set core_flops [scan_domain_flops $block clk_core]
set reg_flops  [scan_domain_flops $block clk_reg]

set all_scan 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr all_scan }
}
set traced [expr {[llength $core_flops] + [llength $reg_flops]}]
if {$traced != $all_scan} {
    error "scan_stitch: $all_scan scan flops, but only $traced are reached from clk_core and clk_reg"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Every scan port is on the west edge. The flops are cut by y into one band
# for each chain, and a chain runs east along the lower half of its band and
# back west along the upper half, so that it starts and ends near its ports.
# Chains take bands in the order of their ports' height. Along the way, the
# flops of one clock gate follow each other inside each 20 um window, so
# that few links join branches with different insertion delays.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
set core_chain_count [expr {$chain_count - 1}]
if {$core_chain_count < 1} { error "scan_stitch: no scan ports" }

set window_width [expr {20 * [$block getDbUnitsPerMicron]}]

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_y {block name} {
    set bterm [$block findBTerm $name]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        error "scan_stitch: $name is not placed"
    }
    set box [[lindex $pins 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_is_first_stage {inst} {
    return [regexp {sync[^.]*\.stage1} [$inst getName]]
}

proc scan_gate {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

# One half of a band, west to east (direction 1) or east to west (-1)
proc scan_order_half {flops direction window_width} {
    set windows [dict create]
    foreach inst $flops {
        set x [expr {$direction * [lindex [scan_center $inst] 0]}]
        dict lappend windows [expr {int(floor(double($x) / $window_width))}] [list $x [scan_gate $inst] $inst]
    }
    set order {}
    set last_gate ""
    foreach window [lsort -integer [dict keys $windows]] {
        set entries [lsort -integer -index 0 [dict get $windows $window]]
        set gates [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
        if {$last_gate in $gates} {
            set gates [linsert [lsearch -all -inline -not -exact $gates $last_gate] 0 $last_gate]
        }
        foreach gate $gates {
            foreach entry $entries {
                if {[lindex $entry 1] eq $gate} { lappend order [lindex $entry 2] }
            }
            set last_gate $gate
        }
    }
    return $order
}

# A band out along one half and back along the other; start_low picks the
# half next to the scan input
proc scan_order_band {flops start_low window_width} {
    set by_y [lsort -integer -index 0 [lmap inst $flops { list [lindex [scan_center $inst] 1] $inst }]]
    set middle [expr {[llength $by_y] / 2}]
    set lower [lmap entry [lrange $by_y 0 $middle-1] { lindex $entry 1 }]
    set upper [lmap entry [lrange $by_y $middle end] { lindex $entry 1 }]
    if {!$start_low} { lassign [list $upper $lower] lower upper }
    return [concat [scan_order_half $lower 1 $window_width] [scan_order_half $upper -1 $window_width]]
}

set chain_ports {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set in_y  [scan_port_y $block "scan_in\[$chain\]"]
    set out_y [scan_port_y $block "scan_out\[$chain\]"]
    lappend chain_ports [list $chain [expr {($in_y + $out_y) / 2}] [expr {$in_y <= $out_y}]]
}
set chain_ports [lsort -integer -index 1 $chain_ports]

set by_y [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [scan_center $inst] 1] $inst }]]
set per_chain [expr {([llength $by_y] + $core_chain_count - 1) / $core_chain_count}]
set chains [lrepeat $chain_count {}]
for {set band 0} {$band < $core_chain_count} {incr band} {
    lassign [lindex $chain_ports $band] chain - start_low
    set flops [lmap entry [lrange $by_y [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]] { lindex $entry 1 }]
    lset chains $chain [scan_order_band $flops $start_low $window_width]
}
set reg_start_low [expr {[scan_port_y $block "scan_in\[$core_chain_count\]"] <= [scan_port_y $block "scan_out\[$core_chain_count\]"]}]
lset chains $core_chain_count [scan_order_band $reg_flops $reg_start_low $window_width]

# A first synchronizer stage at the end of a chain moves one place forward
set ordered {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    if {$last > 0 && [scan_is_first_stage [lindex $chain $last]]} {
        set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
    }
    if {[scan_is_first_stage [lindex $chain end]]} { error "scan_stitch: a chain ends on [[lindex $chain end] getName]" }
    lappend ordered $chain
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc scan_output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $net
    }
    return $net
}

set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
if {$port_buffer eq "NULL"} { error "scan_stitch: no BUFx4_ASAP7_75t_R" }
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set chain 0
foreach flops $ordered {
    if {![llength $flops]} { error "scan_stitch: chain $chain has no flops" }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        set scan_pin [$inst findITerm SI]
        if {[$scan_pin getNet] ne "NULL"} { error "scan_stitch: [$inst getName] is stitched already" }
        $scan_pin connect $net
        set net [scan_output_net $block $inst]
    }

    # The tie cell that held the scan output low goes, with its port buffer
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set dead_net [$scan_out getNet]
    $scan_out disconnect
    while {$dead_net ne "NULL" && ![llength [$dead_net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$dead_net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads} break
        odb::dbNet_destroy $dead_net
        set dead_net "NULL"
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} {
            error "scan_stitch: scan_out\[$chain\] was driven by [$driver getName] ($master)"
        }
        set input [$driver findITerm A]
        if {$input ne "NULL"} { set dead_net [$input getNet] }
        odb::dbInst_destroy $driver
    }
    # The scan output gets a buffer of its own, so that the port never
    # shares a net with logic. On run 10 repair had split the last flop's
    # QN net with the port on a branch that also fed logic, and sign-off
    # found 41 scan outputs meeting logic without a buffer.
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [expr {[$core xMin] + 2 * [$port_buffer getWidth]}] \
        [expr {[$core yMin] + (([$pin_box yMin] - [$core yMin]) / $row_height) * $row_height}]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net

    set port_box [[lindex [$scan_in getBPins] 0] getBBox]
    lassign [scan_center [lindex $flops 0]] first_x first_y
    lassign [scan_center [lindex $flops end]] last_x last_y
    set out_box [[lindex [$scan_out getBPins] 0] getBBox]
    set micron [$block getDbUnitsPerMicron]
    set in_length  [expr {(abs($first_x - [$port_box xMin]) + abs($first_y - [$port_box yMin])) / double($micron)}]
    set out_length [expr {(abs($last_x - [$out_box xMin]) + abs($last_y - [$out_box yMin])) / double($micron)}]
    puts [format "scan_stitch: chain %2d  %4d flops  %-8s  in %5.1f um  out %5.1f um" $chain [llength $flops] \
              [expr {$chain == $core_chain_count ? "clk_reg" : "clk_core"}] $in_length $out_length]
    incr chain
}
puts "scan_stitch: $traced flops in $chain_count chains"
