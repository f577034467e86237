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
# Flops are cut into chains by x, west to east, and each chain runs in
# bands of 20 rows, alternating direction, so a chain is one compact slab.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
set core_chain_count [expr {$chain_count - 1}]
if {$core_chain_count < 1} { error "scan_stitch: no scan ports" }

set band_height [expr {20 * 270}]

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_slab {flops band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [scan_center $inst] x y
        set band [expr {$y / $band_height}]
        set key  [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc scan_is_first_stage {inst} {
    return [regexp {sync[^.]*\.stage1} [$inst getName]]
}

set chains {}
set by_x [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [scan_center $inst] 0] $inst }]]
set per_chain [expr {([llength $by_x] + $core_chain_count - 1) / $core_chain_count}]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set slab [lmap entry [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] { lindex $entry 1 }]
    lappend chains [scan_order_slab $slab $band_height]
}
lappend chains [scan_order_slab $reg_flops $band_height]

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
    $scan_out connect $net

    puts [format "scan_stitch: chain %2d  %4d flops  %s" $chain [llength $flops] [expr {$chain == $core_chain_count ? "clk_reg" : "clk_core"}]]
    incr chain
}
puts "scan_stitch: $traced flops in $chain_count chains"
