# ============================================================================
# pins.tcl -- pin placement by interface and edge
# ============================================================================

source $::env(AMVR_ROOT)/flow/plan.tcl

lassign [amvr_plan::core] core_x_low core_y_low core_x_high core_y_high

# Record the area that the outline was sized from, before repair and scan
# change it, for the utilization check
set sized_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set sized_area [expr {$sized_area + [amvr_plan::um [$master getWidth]] * [amvr_plan::um [$master getHeight]]}]
}
odb::dbDoubleProperty_create [ord::get_db_block] amvr_sized_area $sized_area
puts [format "pins: outline sized from %.1f um2, %.2f%% of the core" $sized_area \
          [expr {100.0 * $sized_area / (($core_x_high - $core_x_low) * ($core_y_high - $core_y_low))}]]
lassign [amvr_plan::bank_size] bank_width bank_height

proc amvr_pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} { error "pins: no port matches $pattern" }
        foreach port $ports { lappend names [get_full_name $port] }
    }
    return $names
}

# North: each link over the banks it fills
set pix_span  [amvr_plan::span ctu_west]
set ref_span  [list [lindex [amvr_plan::span ref_0] 0] [lindex [amvr_plan::span ref_3] 1]]
set desc_span [amvr_plan::span ctu_east]
set_io_pin_constraint -pin_names [amvr_pin_names pix_*]  -region top:[join $pix_span -]
set_io_pin_constraint -pin_names [amvr_pin_names ref_*]  -region top:[join $ref_span -]
set_io_pin_constraint -pin_names [amvr_pin_names desc_*] -region top:[join $desc_span -]

# South: result link between the hash groups
set res_span [list [lindex [amvr_plan::span hash_a_1] 1] [lindex [amvr_plan::span hash_b_0] 0]]
set_io_pin_constraint -pin_names [amvr_pin_names res_*] -region bottom:[join $res_span -]

# West: register port, clocks, resets and test at the top, above table A.
# Below them each chain's scan input and output share a slice of the edge,
# in chain order from the bottom, so the stitch can give every chain a band
# of flops beside its own ports. The placer fails on nested regions, so the
# slices and the top group do not overlap.
set west_low  [expr {$core_y_low + $bank_height + $amvr_plan::keepout}]
set west_top  [expr {$core_y_high - 30.0}]
set west_pins [amvr_pin_names {reg_* clk_* rst_* scan_en test_*}]
set_io_pin_constraint -pin_names $west_pins -region left:$west_top-$core_y_high

set scan_count  [llength [get_ports scan_in*]]
set scan_height [expr {($west_top - $west_low) / $scan_count}]
for {set chain 0} {$chain < $scan_count} {incr chain} {
    set low [expr {$west_low + $chain * $scan_height}]
    set pair [amvr_pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
    set_io_pin_constraint -pin_names $pair -region left:$low-[expr {$low + $scan_height}]
    lappend west_pins {*}$pair
}

# Every port must belong to one of the groups above
set grouped [concat [amvr_pin_names {pix_* ref_* desc_* res_*}] $west_pins]
foreach port [get_ports *] {
    if {[get_full_name $port] ni $grouped} { error "pins: [get_full_name $port] has no edge" }
}

# West pins on M4, north and south pins on M5, which crosses the banks
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
