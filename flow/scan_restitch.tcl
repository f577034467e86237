# ============================================================================
# scan_restitch.tcl -- scan chain order by clock leaf after the tree
# ============================================================================
# Once the tree exists the chains are cut again from whole leaf nets, in
# the bands and directions of the stitch after global placement, so that
# most links join flops on one leaf. On run 10 the placement order left
# 7,553 hold misses after the tree (worst -216 ps, mostly QN to SI links
# between leaves), more than the 5% buffer budget could repair. Chains
# cut from thin bands split every leaf, and ordering inside each chain
# alone took the links between leaves only from 15,118 to 11,922.

set block [ord::get_db_block]

proc restitch_is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc restitch_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one chain from its scan_out back to its scan_in. Returns the
# flops in chain order, the net that feeds the first one and the sink on
# the last one's QN net that leads to the port.
proc restitch_trace {block chain} {
    # The sink moves back only over buffers that serve the port alone. A
    # buffer that also drives logic keeps its input, or the logic would
    # follow the new last flop: on run 10 such a move changed the next
    # state of three u_hash registers (sign-off equiv).
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set sink $bterm
    set net [$bterm getNet]
    set alone 1
    while {1} {
        set driver [restitch_driver $net]
        if {$driver eq ""} { error "scan_restitch: scan_out\[$chain\] has no driving flop" }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} break
        if {![restitch_is_buffer $inst]} { error "scan_restitch: scan_out\[$chain\] is driven by [$inst getName]" }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} { set alone 0 }
        set input [$inst findITerm A]
        if {$alone} { set sink $input }
        set net [$input getNet]
    }

    set flops {}
    set feeds {}
    while {1} {
        lappend flops $inst
        set net [[$inst findITerm SI] getNet]
        lappend feeds $net
        while {1} {
            if {[llength [$net getBTerms]]} { set head $net; set inst ""; break }
            set driver [restitch_driver $net]
            if {$driver eq ""} { error "scan_restitch: chain $chain has an undriven link" }
            set inst [$driver getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} break
            if {![restitch_is_buffer $inst]} { error "scan_restitch: chain $chain passes [$inst getName]" }
            if {[string match input* [$inst getName]]} { set head $net; set inst ""; break }
            set net [[$inst findITerm A] getNet]
        }
        if {$inst eq ""} break
        if {[llength $flops] > 2000} { error "scan_restitch: chain $chain does not reach scan_in" }
    }
    # Each flop's scan output is the net that fed its successor's SI
    set flops [lreverse $flops]
    set feeds [lreverse $feeds]
    set taps [dict create]
    foreach inst $flops feed [concat [lrange $feeds 1 end] [list [$sink getNet]]] {
        dict set taps [$inst getName] $feed
    }
    return [list $flops [lindex $feeds 0] $sink $taps]
}

# Leaf groups of a set of flops, each as {x y count flops}
proc restitch_groups {flops} {
    set members [dict create]
    foreach inst $flops {
        dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set groups {}
    dict for {leaf insts} $members {
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [restitch_center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $insts]
        lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $insts]
    }
    return $groups
}

# Groups cut by y into parts of about equal flop counts
proc restitch_cut {groups parts} {
    set total 0
    foreach group $groups { incr total [lindex $group 2] }
    set cuts [lrepeat $parts {}]
    set seen 0
    foreach group [lsort -integer -index 1 $groups] {
        set part [expr {min($parts - 1, int(($seen + [lindex $group 2] / 2.0) * $parts / $total))}]
        lset cuts $part [concat [lindex $cuts $part] [list $group]]
        incr seen [lindex $group 2]
    }
    return $cuts
}

# A band out along one half and back along the other, group by group
proc restitch_order_band {groups start_low} {
    lassign [restitch_cut $groups 2] lower upper
    if {!$start_low} { lassign [list $upper $lower] lower upper }
    set order {}
    foreach {half direction} [list $lower 1 $upper -1] {
        foreach group [lsort -integer -index 0 [lmap group $half { lset group 0 [expr {$direction * [lindex $group 0]}] }]] {
            set keyed [lmap inst [lindex $group 3] { list [expr {$direction * [lindex [restitch_center $inst] 0]}] $inst }]
            lappend order {*}[lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
        }
    }
    return $order
}

proc restitch_port_y {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc restitch_cross_links {order} {
    set count 0
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr count }
    }
    return $count
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
set core_chain_count [expr {$chain_count - 1}]

set links_before 0
set chains {}
set taps [dict create]
set core_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [restitch_trace $block $chain] flops head sink chain_taps
    incr links_before [restitch_cross_links $flops]
    lappend chains [list $head $sink $flops]
    set taps [dict merge $taps $chain_taps]
    if {$chain < $core_chain_count} { lappend core_flops {*}$flops }
}

# Bands of whole leaf groups, given to the chains in the order of their ports
set port_order {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set in_y  [restitch_port_y $block "scan_in\[$chain\]"]
    set out_y [restitch_port_y $block "scan_out\[$chain\]"]
    lappend port_order [list $chain [expr {($in_y + $out_y) / 2}] [expr {$in_y <= $out_y}]]
}
set port_order [lsort -integer -index 1 $port_order]
set bands [restitch_cut [restitch_groups $core_flops] $core_chain_count]
set orders [lrepeat $chain_count {}]
for {set band 0} {$band < $core_chain_count} {incr band} {
    lassign [lindex $port_order $band] chain - start_low
    lset orders $chain [restitch_order_band [lindex $bands $band] $start_low]
}
set reg_start_low [expr {[restitch_port_y $block "scan_in\[$core_chain_count\]"] <= [restitch_port_y $block "scan_out\[$core_chain_count\]"]}]
lset orders $core_chain_count [restitch_order_band [restitch_groups [lindex $chains $core_chain_count 2]] $reg_start_low]

set links_after 0
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $orders $chain]
    if {![llength $order] || [llength $order] > 800} {
        error "scan_restitch: chain $chain would hold [llength $order] flops"
    }

    # A first synchronizer stage at the end moves one place forward
    set last [expr {[llength $order] - 1}]
    if {$last > 0 && [regexp {sync[^.]*\.stage1} [[lindex $order $last] getName]]} {
        lset orders $chain [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    }
    incr links_after [restitch_cross_links [lindex $orders $chain]]
    set longest [expr {max($longest, [llength $order])}]
}

# Each flop keeps its scan output, buffers included, and feeds its new
# successor from it. Run straight from QN, the SI pins loaded 13,887
# critical QN nets whose buffers had split them off.
foreach entry $chains {
    lassign $entry head sink flops
    foreach inst $flops { [$inst findITerm SI] disconnect }
    $sink disconnect
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] head sink
    set net $head
    foreach inst [lindex $orders $chain] {
        [$inst findITerm SI] connect $net
        set net [dict get $taps [$inst getName]]
    }
    $sink connect $net
}
set removed 0

# Buffers that fed only the old links go
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![restitch_is_buffer $inst]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set found 1
    }
}
# The scan outputs' own buffers stay from here on
foreach inst [$block getInsts] {
    if {[string match scan_out_buffer_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

puts "scan_restitch: $chain_count chains of whole clock leaves, at most $longest flops; links between leaves $links_before before, $links_after after; $removed scan buffers removed"
