# ============================================================================
# clock_balance.tcl -- even out the gated branches of the clock trees
# ============================================================================
# The tree builder balances the clock gates against the free registers
# coarsely: behind some gates the registers come 110 ps before the free
# ones, behind others 70 ps after. Each gate whose registers sit away from
# the free registers' mean either gets delay buffers ahead of its clock pin
# or moves to an earlier net of the free tree. Gates behind another gate
# only get delay, so that no gate is bypassed.

set ::balance_block        [ord::get_db_block]
set ::balance_buffer       [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::balance_step         20.0
set ::balance_tolerance    12.0
set ::balance_wire_delay   0.40
set ::balance_reach        150.0
set ::balance_count        0

proc balance_arrival {iterm clock} {
    set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set time [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $time $clock slow]} { return "" }
    return [expr {[dict get $time $clock slow] * 1e12}]
}

proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return ""
}

# The port that reaches the net through buffers only, or "" behind a gate
proc balance_root {net} {
    while {1} {
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [balance_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

# Register clock pins below a net, through buffers but not through gates
proc balance_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc balance_mean {iterms clock} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set time [balance_arrival $iterm $clock]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    if {!$count} { return "" }
    return [expr {$sum / $count}]
}

proc balance_delay {iterm count} {
    global balance_block balance_buffer
    set location [[$iterm getInst] getLocation]
    for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $balance_block $balance_buffer "clock_delay_$::balance_count"]
        set net    [odb::dbNet_create $balance_block "clock_delay_net_$::balance_count"]
        $net setSigType CLOCK
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        incr ::balance_count
    }
}

# Clock buffers left without a load after gates moved
proc balance_prune {} {
    global balance_block
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$balance_block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
            if {[balance_root [[$inst findITerm A] getNet]] ni {clk_core clk_reg}} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set again 1
        }
    }
    return $removed
}

proc balance_pass {clock allow_moves} {
    global balance_block balance_step balance_tolerance balance_wire_delay balance_reach
    sta::worst_slack_cmd max

    set port [$balance_block findBTerm $clock]
    set target [balance_mean [balance_registers [$port getNet]] $clock]

    # Gates whose registers come late are seldom near an early enough net.
    # The first pass therefore aims at the 95th percentile of the registers'
    # group means and delays the free registers' tree to it as well.
    if {$allow_moves} {
        set groups [list [list $target [llength [balance_registers [$port getNet]]]]]
        foreach gate [$balance_block getInsts] {
            if {![string match ICG* [[$gate getMaster] getName]]} continue
            if {[[$gate findITerm CLK] getNet] eq "NULL"} continue
            set registers [balance_registers [[$gate findITerm GCLK] getNet]]
            set mean [balance_mean $registers $clock]
            if {$mean ne ""} { lappend groups [list $mean [llength $registers]] }
        }
        set total 0
        foreach group $groups { incr total [lindex $group 1] }
        set counted 0
        foreach group [lsort -real -index 0 $groups] {
            incr counted [lindex $group 1]
            if {$counted >= 0.95 * $total} { set percentile [lindex $group 0]; break }
        }
        set free_root [$balance_block findInst clkbuf_regs_0_$clock]
        if {$percentile > $target + $balance_tolerance && $free_root ne "NULL"} {
            set count [expr {int(round(($percentile - $target) / $balance_step))}]
            balance_delay [$free_root findITerm A] $count
            puts [format "clock_balance: %s free registers at %.1f ps, group percentile %.1f ps, %d buffers ahead of %s" \
                $clock $target $percentile $count [$free_root getName]]
            set target [expr {$target + $count * $balance_step}]
            sta::worst_slack_cmd max
        }
    }

    # Free tree nets a gate may move to
    set feeds {}
    if {$allow_moves} {
        foreach inst [$balance_block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [balance_root $output] ne $clock} continue
            set points {}
            foreach iterm [$output getITerms] { lappend points [[$iterm getInst] getLocation] }
            lappend feeds [list $output [balance_arrival [$inst findITerm Y] $clock] $points]
        }
    }

    set delayed 0
    set moved   0
    set buffers 0
    foreach gate [$balance_block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set clock_pin [$gate findITerm CLK]
        if {[$clock_pin getNet] eq "NULL"} continue
        set arrival   [balance_arrival $clock_pin $clock]
        if {$arrival eq ""} continue
        set mean [balance_mean [balance_registers [[$gate findITerm GCLK] getNet]] $clock]
        if {$mean eq ""} continue
        set offset [expr {$mean - $target}]
        if {abs($offset) < $balance_tolerance} continue
        set wanted [expr {$arrival - $offset}]

        if {$offset < 0} {
            set count [expr {int(round(-$offset / $balance_step))}]
            balance_delay $clock_pin $count
            incr buffers $count
            incr delayed
            continue
        }
        if {!$allow_moves || [balance_root [$clock_pin getNet]] ne $clock} continue

        lassign [$gate getLocation] gate_x gate_y
        set best ""
        foreach feed $feeds {
            lassign $feed net feed_arrival points
            if {$net eq [$clock_pin getNet]} continue
            set distance 1e12
            foreach point $points {
                lassign $point x y
                set distance [expr {min($distance, (abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0)}]
            }
            if {$distance > $balance_reach} continue
            set reached [expr {$feed_arrival + $balance_wire_delay * $distance}]
            if {$reached > $wanted + $balance_step / 2} continue
            if {$best eq "" || $reached > $best_reached} {
                set best $net
                set best_reached $reached
            }
        }
        if {$best eq ""} continue
        $clock_pin disconnect
        $clock_pin connect $best
        set count [expr {int(round(($wanted - $best_reached) / $balance_step))}]
        if {$count > 0} {
            balance_delay $clock_pin $count
            incr buffers $count
        }
        incr moved
    }
    puts [format "clock_balance: %s registers at %.1f ps, %d gates delayed, %d moved, %d buffers" \
        $clock $target $delayed $moved $buffers]
}

foreach clock {clk_core clk_reg} {
    balance_pass $clock 1
}
puts "clock_balance: [balance_prune] clock buffers without a load removed"
detailed_placement
estimate_parasitics -placement
foreach clock {clk_core clk_reg} {
    balance_pass $clock 0
}
detailed_placement
estimate_parasitics -placement
