# ============================================================================
# place_pre.tcl -- core reset register fixed at the strip's middle
# ============================================================================
# The last stage of the core reset synchronizer drives the synchronous
# reset of every unit. Global placement pulled it to the reset pin at the
# west end, and on run 10 its paths to the region buffers' clock gates
# and the scheduler led the setup misses (667 um, -160 ps at placement).
# Fixed at the middle of the core, it is at most half the strip from any
# load.

set block  [ord::get_db_block]
set source [$block findInst {u_core_reset.stage3$_DFF_P_}]
if {$source eq "NULL"} { error "place_pre: no core reset register u_core_reset.stage3" }

set core   [$block getCoreArea]
set target_x [expr {([$core xMin] + [$core xMax]) / 2}]
set target_y [expr {([$core yMin] + [$core yMax]) / 2}]

set row ""
foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $target_y && $target_y < [$box yMax] && [$box xMin] <= $target_x && $target_x < [$box xMax]} {
        set row $candidate
        break
    }
}
if {$row eq ""} { error "place_pre: no row at the middle of the core" }
set row_box [$row getBBox]
set site    [[$row getSite] getWidth]
set width   [[$source getMaster] getWidth]

# Placed cells of that row (taps) are kept clear
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || $inst eq $source} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
    lappend taken [list [$box xMin] [$box xMax]]
}
set x [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $site) * $site}]
for {set step 0} {$step < 200} {incr step} {
    set free 1
    foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
    }
    if {$free} break
    incr x $site
}
if {!$free} { error "place_pre: no free site near the middle of the core" }

$source setOrient [$row getOrient]
$source setLocation $x [$row_box yMin]
$source setPlacementStatus FIRM
puts [format "place_pre: %s fixed at (%.3f, %.3f) um" [$source getName] \
          [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {[$row_box yMin] / double([$block getDbUnitsPerMicron])}]]
