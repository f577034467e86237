# ============================================================================
# cts_post.tcl -- bank clock pins, constraints and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
source $::env(AMVR_ROOT)/constraints/amvr_flow.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
source $::env(AMVR_ROOT)/flow/clock_balance.tcl

# The port budgets' reference register is chosen again at the new mean
source $::env(AMVR_ROOT)/constraints/amvr_flow.sdc

# ----------------------------------------------------------------------------
# Bank clock buffers
# ----------------------------------------------------------------------------
# Each bank gets a BUFx4 beside its clock pin, fed from the ungated tree
# net whose arrival, with the buffer and its wire, comes nearest 40 ps
# before the registers' mean. The early edge covers most of the banks'
# 50 ps input hold.
set register_mean [mean_clock_arrival clk_core slow]
set target        [expr {$register_mean - 40.0}]
set buffer_delay  68.0
set wire_delay    0.40
set reach         150.0

proc cts_tree_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

proc cts_pin_latency {pin_name} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk_core slow] * 1e12}]
}

set feeds {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [cts_tree_root $output] ne "clk_core"} continue
    set points {}
    foreach iterm [$output getITerms] {
        lappend points [[$iterm getInst] getLocation]
    }
    lappend feeds [list $output [cts_pin_latency [$inst getName]/Y] $points]
}
puts "cts_post: [llength $feeds] ungated clk_core nets, registers at [format %.1f $register_mean] ps, banks aimed at [format %.1f $target] ps"

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach clock_pin $::amvr_bank_clock_pins {
    set bank    [$clock_pin getInst]
    set pin_box [$clock_pin getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set best ""
    foreach feed $feeds {
        lassign $feed net arrival points
        set distance 1e12
        foreach point $points {
            lassign $point x y
            set distance [expr {min($distance, (abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0)}]
        }
        if {$distance > $reach} continue
        set error [expr {abs($arrival + $buffer_delay + $wire_delay * $distance - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best       $net
            set best_error $error
            set best_distance $distance
            set best_arrival  $arrival
        }
    }
    if {$best eq ""} { error "cts_post: no ungated clock net within $reach um of [$bank getName]" }

    set buffer [odb::dbInst_create $block $buffer_master "bank_clock_buffer_$index"]
    set net    [odb::dbNet_create $block "bank_clock_$index"]
    set bank_box [$bank getBBox]
    if {$pin_x < ([$bank_box xMin] + [$bank_box xMax]) / 2} {
        set buffer_x [expr {[$bank_box xMin] - 2700}]
    } else {
        set buffer_x [expr {[$bank_box xMax] + 2160}]
    }
    $buffer setLocation $buffer_x [expr {$pin_y - $pin_y % 270}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    puts [format "cts_post: %-45s fed from %-34s %6.1f um, %6.1f ps there" [$bank getName] [$best getName] $best_distance $best_arrival]
    incr index
}
detailed_placement
global_connect
estimate_parasitics -placement

foreach clock_pin $::amvr_bank_clock_pins {
    set name [[$clock_pin getInst] getName]
    puts [format "cts_post: %-45s clock %6.1f ps, registers %6.1f ps" $name [cts_pin_latency $name/clk] $register_mean]
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
source $::env(AMVR_ROOT)/flow/scan_restitch.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Both repairs are bounded: setup on the worst tenth of the violating
# endpoints, and hold with at most 5% more cells. Misses of hundreds of
# picoseconds come from the tree's skew between gated and free branches,
# which buffering cannot remove, and an unbounded repair ran for more
# than an hour on them.
report_worst_slack -max
report_worst_slack -min
report_tns
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 10 -skip_last_gasp -max_iterations 1500 -verbose
# A repair that reaches the budget stops with RSZ-0060 but keeps its
# buffers; the rest is left to the routed repair.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} { error $message }
    puts "cts_post: hold repair reached its buffer budget ($message)"
}
# Hold buffers crowd the rows at the bank inputs. Where the legalizer's
# default search (500 sites by 100 rows) finds no free site it fails the
# stage (run 07: 5 of 5,806 hold buffers), so those get a wider search.
if {[catch {detailed_placement} message]} {
    puts "cts_post: detailed placement failed ($message); again with a 200 um by 100 um search"
    detailed_placement -max_displacement {200 100}
}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
