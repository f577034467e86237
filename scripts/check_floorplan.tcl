# ============================================================================
# check_floorplan.tcl -- placed design against floorplan and scan targets
# ============================================================================
# Run in openroad with AMVR_ROOT, PLATFORM_DIR and RESULTS set (make check-floorplan).

set root     $::env(AMVR_ROOT)
set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL  $message"
}

proc pass {message} {
    puts "ok    $message"
}

# The net at the head of a buffer chain
proc root_net {net} {
    while {$net ne "NULL"} {
        lassign [driver_through_buffers $net 0] kind object
        if {$kind ne "buffer"} { return $net }
        set net [[$object findITerm A] getNet]
    }
    return $net
}

# {port NAME}, {inst INSTANCE} or {none ""} behind a net, through buffers;
# with follow 0, {buffer INSTANCE} for the first buffer
proc driver_through_buffers {net {follow 1}} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {none ""} }
        if {![string match BUF* [[$driver getMaster] getName]]} { return [list inst $driver] }
        if {!$follow} { return [list buffer $driver] }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return {none ""} }
    }
}

proc read_text {path} {
    if {![file exists $path]} {
        fail "missing file $path"
        return ""
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Value of a setting in flow/config.mk
proc setting {name} {
    global config
    if {![regexp -line "^export\\s+$name\\s*=\\s*(.*?)\\s*$" $config -> value]} {
        fail "flow/config.mk does not set $name"
        return ""
    }
    return $value
}

set config [read_text $root/flow/config.mk]
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$results/3_3_place_gp.odb"}]
if {![file exists $placed]} {
    puts "FAIL  no placed database $placed"
    exit 1
}
read_db $placed
source $root/flow/plan.tcl

set block   [ord::get_db_block]
set tech    [$block getTech]
set removed {M8 M9 V7 V8}

# ----------------------------------------------------------------------------
# Reduced stack and routing layers
# ----------------------------------------------------------------------------
set tech_lef [read_text $platform/lef/asap7_tech_1x_201209.lef]
set set_rc   [read_text $platform/setRC.tcl]
set rules    [read_text $platform/rcx_patterns.rules]
foreach layer $removed {
    if {[regexp -line "^\\s*LAYER\\s+$layer\\s*;?\\s*$" $tech_lef]} { fail "platform LEF defines $layer" }
    if {[regexp "\\-(layer|via)\\s+$layer\\M" $set_rc]} { fail "platform setRC.tcl names $layer" }
    if {[$tech findLayer $layer] ne "NULL"} { fail "placed database has layer $layer" }
}
set kept_above 0
foreach line [split $rules \n] {
    if {![regexp {^Metal\s} $line]} continue
    foreach number [regexp -all -inline {\d+} $line] {
        if {$number > 7} { incr kept_above }
    }
}
if {$kept_above} { fail "extraction rules keep $kept_above references to metals above M7" }
if {[regexp -line {^LayerCount\s+(\d+)} $rules -> count] && $count != 7} { fail "extraction rules count $count layers" }

set top_routing ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { set top_routing [$layer getName] }
}
if {$top_routing ne "M7"} { fail "top routing layer of the database is $top_routing" }
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {[setting $name] ne $wanted} { fail "$name is [setting $name], not $wanted" }
}
if {![llength $failures]} { pass "stack M1 to M7, signals on M2 to M7, no M8, M9, V7 or V8" }

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
lassign [amvr_plan::core] core_x_low core_y_low core_x_high core_y_high
set core_width  [expr {$core_x_high - $core_x_low}]
set core_height [expr {$core_y_high - $core_y_low}]
set core_area   [expr {$core_width * $core_height}]
set aspect      [expr {$core_width / $core_height}]
if {abs($aspect - 4.0) > 0.05} {
    fail [format "core %.2f x %.2f um is %.3f:1, not 4:1" $core_width $core_height $aspect]
} else {
    pass [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
}

# The outline is fixed at RTL freeze: die and core must be exactly the
# settings' coordinates
set die [$block getDieArea]
set die_found  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [amvr_plan::um $value] }]
set core_found [lmap value [list $core_x_low $core_y_low $core_x_high $core_y_high] { format %.3f $value }]
set die_wanted  [lmap value [setting DIE_AREA] { format %.3f $value }]
set core_wanted [lmap value [setting CORE_AREA] { format %.3f $value }]
if {$die_found ne $die_wanted} {
    fail "die ($die_found) is not the frozen outline ($die_wanted)"
} elseif {$core_found ne $core_wanted} {
    fail "core ($core_found) is not the frozen core ($core_wanted)"
} else {
    pass [format "die %s, %.1f um2, and core as frozen" $die_found \
              [expr {([lindex $die_found 2] - [lindex $die_found 0]) * ([lindex $die_found 3] - [lindex $die_found 1])}]]
}
set sized [odb::dbDoubleProperty_find $block amvr_sized_area]
if {$sized eq "NULL"} {
    fail "the database does not record the area its outline was sized from"
} else {
    set utilization [expr {100.0 * [$sized getValue] / $core_area}]
    if {abs($utilization - 48.0) > 0.5} {
        fail [format "utilization at floorplan %.2f%%, not 48%%" $utilization]
    } else {
        pass [format "utilization at floorplan %.2f%% (%.0f um2 with macros)" $utilization [$sized getValue]]
    }
}

# Filler cells of a routed database are left out
set cell_area  0.0
set macro_area 0.0
set fill_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[amvr_plan::um [$master getWidth]] * [amvr_plan::um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "info  placed utilization %.2f%% (cells %.0f um2 with taps and scan, macros %.0f um2, fill %.0f um2 left out)" \
          [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $fill_area]

# ----------------------------------------------------------------------------
# Banks: slots, orientation, grid and keep-outs
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 20} { fail "[llength $macros] macros, expected 20" }

lassign [amvr_plan::bank_size] bank_width bank_height
set site   [amvr_plan::site_width]
set expect [dict create]
set pairs  [dict create \
    ctu_west {ctu 0 1}  ref_0 {ref 0 1}  ref_1 {ref 2 3}  ref_2 {ref 4 5}  ref_3 {ref 6 7}  ctu_east {ctu 2 3} \
    hash_a_0 {hash 0 1} hash_a_1 {hash 2 3} hash_b_0 {hash 4 5} hash_b_1 {hash 6 7}]
set counts [dict create ref 8 ctu 4 hash 8]
foreach slot [amvr_plan::slots] {
    lassign $slot name x y
    lassign [dict get $pairs $name] kind west east
    set banks [amvr_plan::banks $kind [dict get $counts $kind]]
    dict set expect [[lindex $banks $west] getName] [list $name MY [amvr_plan::snap $x $core_x_low $site] $y]
    dict set expect [[lindex $banks $east] getName] \
        [list $name R0 [amvr_plan::snap [expr {$x + $bank_width + $amvr_plan::channel}] $core_x_low $site] $y]
}

set bank_failures [llength $failures]
foreach inst $macros {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set x [amvr_plan::um $x]
    set y [amvr_plan::um $y]
    if {![dict exists $expect $name]} {
        fail "macro $name is no bank of the plan"
        continue
    }
    lassign [dict get $expect $name] slot orient want_x want_y
    if {[$inst getOrient] ne $orient} { fail "$name is [$inst getOrient], slot $slot wants $orient" }
    if {abs($x - $want_x) > 0.001 || abs($y - $want_y) > 0.001} {
        fail [format "%s at (%.3f, %.3f), slot %s is at (%.3f, %.3f)" $name $x $y $slot $want_x $want_y]
    }
    set steps [expr {($x - $core_x_low) / $site}]
    if {abs($steps - round($steps)) > 1e-6} { fail "$name x is off the site grid" }
    set steps [expr {$y / $amvr_plan::y_grid}]
    if {abs($steps - round($steps)) > 1e-6} { fail "$name y is off the row and M4 track grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    if {$x < $core_x_low || $y < $core_y_low || $x + $bank_width > $core_x_high + 1e-6 || $y + $bank_height > $core_y_high + 1e-6} {
        fail "$name lies outside the core"
    }
}

# keep-outs between banks and from banks to cells
set keepout [amvr_plan::dbu $amvr_plan::keepout]
set zones {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list $inst [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                              [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
for {set i 0} {$i < [llength $zones]} {incr i} {
    lassign [lindex $zones $i] first ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $zones]} {incr j} {
        lassign [lindex $zones $j] second bx0 by0 bx1 by1
        set box [$second getBBox]
        if {[$box xMin] < $ax1 && [$box xMax] > $ax0 && [$box yMin] < $ay1 && [$box yMax] > $ay0} {
            fail "[$first getName] and [$second getName] are closer than the keep-out"
        }
    }
}
# Rows, and the taps in them, must stay out of every keep-out. Global
# placement is not legal yet, so its cells there are only counted.
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach zone $zones {
        lassign $zone macro x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} { fail "row [$row getName] enters the keep-out of [$macro getName]" }
        }
    }
}
if {$intruders > 5} { fail "$intruders rows enter bank keep-outs in all" }
set unlegal 0
set fixed_inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone macro x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
                incr fixed_inside
                if {$fixed_inside <= 5} { fail "fixed cell [$inst getName] inside the keep-out of [$macro getName]" }
            } else {
                incr unlegal
            }
        }
    }
}
if {$fixed_inside > 5} { fail "$fixed_inside fixed cells inside bank keep-outs in all" }
if {$unlegal} { puts "info  $unlegal globally placed cells reach into keep-outs, to be legalized" }
if {[llength $failures] == $bank_failures} {
    pass "20 banks in their slots, facing pairs MY/R0, on grid, fixed, 2 um keep-outs clear"
}

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set spans [dict create \
    pix_  [list top    {*}[amvr_plan::span ctu_west]] \
    desc_ [list top    {*}[amvr_plan::span ctu_east]] \
    ref_  [list top    [lindex [amvr_plan::span ref_0] 0] [lindex [amvr_plan::span ref_3] 1]] \
    res_  [list bottom [lindex [amvr_plan::span hash_a_1] 1] [lindex [amvr_plan::span hash_b_0] 0]] \
    reg_  {left} clk_ {left} rst_ {left} scan_ {left} test_ {left}]
set pin_failures [llength $failures]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    dict for {prefix wanted} $spans {
        if {[string match ${prefix}* $name]} { set rule $wanted }
    }
    if {$rule eq ""} {
        fail "pin $name has no interface edge"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "pin $name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set edge ""
    if {[$box yMax] == [$die yMax]} { set edge top }
    if {[$box yMin] == [$die yMin]} { set edge bottom }
    if {[$box xMin] == [$die xMin]} { set edge left }
    if {[$box xMax] == [$die xMax]} { set edge right }
    lassign $rule side low high
    if {$edge ne $side} {
        fail "pin $name on the $edge edge, its interface belongs $side"
        continue
    }
    if {$low ne ""} {
        set x [amvr_plan::um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$x < $low || $x > $high} { fail [format "pin %s at x %.2f, outside its banks' %.2f to %.2f" $name $x $low $high] }
    }
    if {[$layer getRoutingLevel] > 7 || [$layer getRoutingLevel] < 2} { fail "pin $name on [$layer getName]" }
}
if {[llength $failures] == $pin_failures} {
    pass "pins: desc_, pix_, ref_ north over their banks, res_ south, register, clocks, resets and test west"
}

# ----------------------------------------------------------------------------
# Scan flops and clock gates
# ----------------------------------------------------------------------------
set scan_enable [$block findNet scan_en]
set scan_flops 0
set plain_flops 0
set open_enable 0
set gates 0
set free_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
        if {[root_net [[$inst findITerm SE] getNet]] ne $scan_enable} { incr open_enable }
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        incr plain_flops
    } elseif {[string match ICG* $master]} {
        incr gates
        if {[root_net [[$inst findITerm SE] getNet]] ne $scan_enable} { incr free_gates }
    }
}
if {$plain_flops} { fail "$plain_flops flip-flops or latches are not scan flops" }
if {$open_enable} { fail "$open_enable scan flops have SE off scan_en" }
if {!$scan_flops} { fail "no scan flops" }
if {!$gates} { fail "no clock gates survived" }
if {$free_gates} { fail "$free_gates clock gates have SE off scan_en" }
set chains [llength [get_ports -quiet scan_in*]]
if {$chains != 48} { fail "$chains scan inputs, expected 48" }
if {$chains && $scan_flops > 800 * $chains} { fail "$scan_flops scan flops exceed 800 for each of $chains chains" }
if {!$plain_flops && !$open_enable && $scan_flops && $gates && !$free_gates} {
    pass "$scan_flops scan flops (SE on scan_en), $gates clock gates with test enable on scan_en"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced back from its scan_out port, through buffers, from QN
# to SI, until it reaches a scan_in port.
set domain [dict create]
foreach clock {clk_core clk_reg} {
    set queue [list [[$block findBTerm $clock] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                dict set domain [$inst getName] $clock
            } elseif {[regexp {^(ICG|BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
}

set on_chain [dict create]
set chain_faults 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set clock [expr {$chain == $chains - 1 ? "clk_reg" : "clk_core"}]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set reached ""
    set last ""
    while {$net ne "NULL" && $length <= 2000} {
        lassign [driver_through_buffers $net] kind object
        if {$kind eq "port"} { set reached $object; break }
        if {$kind ne "inst" || ![string match SDF* [[$object getMaster] getName]]} { set reached "?"; break }
        set name [$object getName]
        if {$last eq ""} { set last $name }
        if {[dict exists $on_chain $name]} { fail "scan chain $chain passes [dict get $on_chain $name]'s flop $name"; incr chain_faults; break }
        dict set on_chain $name $chain
        if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
            fail "scan chain $chain ($clock) holds $name, which is not on $clock"
            incr chain_faults
        }
        incr length
        set net [[$object findITerm SI] getNet]
    }
    if {$reached ne "scan_in\[$chain\]"} {
        fail "scan chain $chain starts at '$reached' after $length flops, not at scan_in\[$chain\]"
        incr chain_faults
    }
    if {$length > 800} { fail "scan chain $chain has $length flops, over 800"; incr chain_faults }
    if {[regexp {sync[^.]*\.stage1} $last]} { fail "scan chain $chain ends on the synchronizer stage $last"; incr chain_faults }
    lappend lengths $length
}
if {[dict size $on_chain] != $scan_flops} {
    fail "[expr {$scan_flops - [dict size $on_chain]}] scan flops are on no chain"
    incr chain_faults
}
if {!$chain_faults} {
    pass "$chains scan chains from scan_in to scan_out hold all $scan_flops scan flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] each, one clock each"
}

# ----------------------------------------------------------------------------
# Power grid: supplies, feed points and strap share
# ----------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 5} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
        }
    }
}
if {$loose > 5} { fail "$loose supply pins unconnected in all" }

set m7 [$tech findLayer M7]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no $net_name net"
        continue
    }
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]} { incr straps }
        }
    }
    set north 0
    set south 0
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $m7} continue
                if {[$box yMax] == [$die yMax]} { incr north }
                if {[$box yMin] == [$die yMin]} { incr south }
            }
        }
    }
    if {!$straps || $north != $straps || $south != $straps} {
        fail "$net_name: $straps M7 straps, $north north and $south south feed pins"
    } else {
        pass "$net_name: $straps M7 straps, fed at both ends"
    }
}

# A track is taken when a signal wire on it would come closer to a strap than
# the technology's spacing for the strap's width.
# M5 has no cap and is only reported.
foreach layer_name {M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set tracks [$grid getGridX]
        set low [amvr_plan::dbu $core_x_low]
        set high [amvr_plan::dbu $core_x_high]
    } else {
        set tracks [$grid getGridY]
        set low [amvr_plan::dbu $core_y_low]
        set high [amvr_plan::dbu $core_y_high]
    }
    set inside {}
    foreach track $tracks {
        if {$track >= $low && $track <= $high} { lappend inside $track }
    }
    set half_wire [expr {[$layer getWidth] / 2}]
    set taken [dict create]
    set widths {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$vertical} {
                    set width [$box getDX]
                    set edge_low [$box xMin]
                    set edge_high [$box xMax]
                    if {[$box getDY] < [$box getDX]} continue
                } else {
                    set width [$box getDY]
                    set edge_low [$box yMin]
                    set edge_high [$box yMax]
                    if {[$box getDX] < [$box getDY]} continue
                }
                lappend widths $width
                set clearance [expr {[$layer getSpacing $width 0] + $half_wire}]
                foreach track $inside {
                    if {$track > $edge_low - $clearance && $track < $edge_high + $clearance} { dict set taken $track 1 }
                }
            }
        }
    }
    set share [expr {100.0 * [dict size $taken] / [llength $inside]}]
    set width_list [lsort -unique -integer $widths]
    set line [format "%s straps %s um wide take %d of %d tracks, %.1f%%" $layer_name \
                  [join [lmap width $width_list { amvr_plan::um $width }] /] [dict size $taken] [llength $inside] $share]
    if {$layer_name eq "M5"} {
        puts "info  $line"
    } elseif {$share > 25.0} {
        fail $line
    } else {
        pass $line
    }
}

# Every supply pin and grid shape must reach the feed pins. Global placement
# leaves cells off the rows, so this session's copy is legalized first.
detailed_placement
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        fail "$net_name: shapes or supply pins do not reach the feed pins ($message)"
    } else {
        pass "$net_name: every shape and supply pin reaches the feed pins"
    }
}

# ----------------------------------------------------------------------------
# Threshold-voltage mix
# ----------------------------------------------------------------------------
# Standard cells only: banks, taps and fill are left out of both counts.
set std_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[string match "TAPCELL*" [$master getName]]} continue
    incr std_cells
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} { incr slvt_cells }
}
if {$std_cells == 0} {
    fail "no standard cells found"
} else {
    set slvt_share [expr {100.0 * $slvt_cells / $std_cells}]
    set line [format "SLVT cells %d of %d, %.1f%% (at most 28%%)" $slvt_cells $std_cells $slvt_share]
    if {$slvt_share > 28.0} { fail $line } else { pass $line }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    puts "CHECK-FLOORPLAN FAIL: [llength $failures] findings"
    exit 1
}
puts "CHECK-FLOORPLAN PASS"
