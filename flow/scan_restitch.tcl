# ============================================================================
# scan_restitch.tcl -- scan chain order by clock leaf after the tree
# ============================================================================
# Each chain keeps its flops and its band from the stitch after global
# placement, but is ordered again once the tree exists, so that a link
# joins flops on one leaf net wherever it can. On run 10 the placement
# order left 7,553 hold misses after the tree (worst -216 ps, mostly QN to
# SI links between leaves), more than the 5% buffer budget could repair.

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
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set sink $bterm
    set net [$bterm getNet]
    while {1} {
        set driver [restitch_driver $net]
        if {$driver eq ""} { error "scan_restitch: scan_out\[$chain\] has no driving flop" }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} break
        if {![restitch_is_buffer $inst]} { error "scan_restitch: scan_out\[$chain\] is driven by [$inst getName]" }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }

    set flops {}
    while {1} {
        lappend flops $inst
        set net [[$inst findITerm SI] getNet]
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
    return [list [lreverse $flops] $head $sink]
}

# One half of a band: leaf groups in the order of their centers, each
# group's flops in order along the way
proc restitch_order_half {flops direction} {
    set groups [dict create]
    foreach inst $flops {
        set x [expr {$direction * [lindex [restitch_center $inst] 0]}]
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $x $inst]
    }
    set keyed {}
    dict for {leaf entries} $groups {
        set sum 0
        foreach entry $entries { incr sum [lindex $entry 0] }
        lappend keyed [list [expr {$sum / [llength $entries]}] [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $keyed] { lappend order {*}[lindex $entry 1] }
    return $order
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }

set links_before 0
set links_after 0
set removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [restitch_trace $block $chain] flops head sink

    # Same halves as the stitch: out along the half that holds the first flop
    set by_y [lsort -integer -index 0 [lmap inst $flops { list [lindex [restitch_center $inst] 1] $inst }]]
    set middle [expr {[llength $by_y] / 2}]
    set lower [lmap entry [lrange $by_y 0 $middle-1] { lindex $entry 1 }]
    set upper [lmap entry [lrange $by_y $middle end] { lindex $entry 1 }]
    if {[lsearch -exact $upper [lindex $flops 0]] >= 0} { lassign [list $upper $lower] lower upper }
    set order [concat [restitch_order_half $lower 1] [restitch_order_half $upper -1]]
    if {[llength $order] != [llength $flops]} { error "scan_restitch: chain $chain lost flops" }

    # A first synchronizer stage at the end moves one place forward
    set last [expr {[llength $order] - 1}]
    if {$last > 0 && [regexp {sync[^.]*\.stage1} [[lindex $order $last] getName]]} {
        set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    }

    foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr links_before }
    }
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr links_after }
    }

    # Links made again straight from QN to SI
    foreach inst $flops { [$inst findITerm SI] disconnect }
    set net $head
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $sink disconnect
    $sink connect $net
}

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
puts "scan_restitch: $chain_count chains ordered by clock leaf; links between leaves $links_before before, $links_after after; $removed scan buffers removed"
