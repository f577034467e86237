# ============================================================================
# macros.tcl -- SRAM bank placement by pairs
# ============================================================================

source $::env(AMVR_ROOT)/flow/plan.tcl

set ref_banks  [amvr_plan::banks ref 8]
set ctu_banks  [amvr_plan::banks ctu 4]
set hash_banks [amvr_plan::banks hash 8]

# Bank pairs by slot, west bank first
set pairs [dict create \
    ctu_west [lrange $ctu_banks 0 1]  ctu_east [lrange $ctu_banks 2 3] \
    ref_0    [lrange $ref_banks 0 1]  ref_1    [lrange $ref_banks 2 3] \
    ref_2    [lrange $ref_banks 4 5]  ref_3    [lrange $ref_banks 6 7] \
    hash_a_0 [lrange $hash_banks 0 1] hash_a_1 [lrange $hash_banks 2 3] \
    hash_b_0 [lrange $hash_banks 4 5] hash_b_1 [lrange $hash_banks 6 7]]

lassign [amvr_plan::bank_size] bank_width bank_height
lassign [amvr_plan::core] core_x_low core_y_low core_x_high core_y_high
set site [amvr_plan::site_width]

# Each pair faces its pins across the channel: the west bank is mirrored
foreach slot [amvr_plan::slots] {
    lassign $slot name x y
    lassign [dict get $pairs $name] west east
    set west_x [amvr_plan::snap $x $core_x_low $site]
    set east_x [amvr_plan::snap [expr {$x + $bank_width + $amvr_plan::channel}] $core_x_low $site]
    place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
    puts [format "macros: %-8s %-40s MY at (%.3f, %.3f)" $name [$west getName] $west_x $y]
    puts [format "macros: %-8s %-40s R0 at (%.3f, %.3f)" $name [$east getName] $east_x $y]
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------
# Stop here on a bank outside the core, off the site or row grid, or within
# another bank's keep-out, before rows and the grid are built around it.
set core_box [$block getCoreArea]
set keepout  [amvr_plan::dbu $amvr_plan::keepout]
set banks    [concat $ref_banks $ctu_banks $hash_banks]
set illegal  0
foreach bank $banks {
    set box [$bank getBBox]
    lassign [$bank getLocation] x y
    set steps_x [expr {([amvr_plan::um $x] - $core_x_low) / $site}]
    set steps_y [expr {[amvr_plan::um $y] / $amvr_plan::y_grid}]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        puts "macros: [$bank getName] lies outside the core"
        incr illegal
    }
    if {abs($steps_x - round($steps_x)) > 1e-6 || abs($steps_y - round($steps_y)) > 1e-6} {
        puts "macros: [$bank getName] is off the site or row grid"
        incr illegal
    }
    foreach other [lrange $banks [expr {[lsearch -exact $banks $bank] + 1}] end] {
        set near [$other getBBox]
        if {[$near xMin] < [$box xMax] + $keepout && [$near xMax] > [$box xMin] - $keepout &&
            [$near yMin] < [$box yMax] + $keepout && [$near yMax] > [$box yMin] - $keepout} {
            puts "macros: [$bank getName] and [$other getName] are closer than the keep-out"
            incr illegal
        }
    }
}
if {$illegal} { error "macros: $illegal placement findings" }
