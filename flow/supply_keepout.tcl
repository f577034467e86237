# ============================================================================
# supply_keepout.tcl -- M3 keep-outs at the grid's via landings
# ============================================================================
# The M2 to M5 via stacks of VDD and VSS land on M3 between the cell rows.
# The router checks pin access once for each class of identical placements
# and puts no cost on the via of an access point, so a V2 on a scan-enable
# pin beside a landing came 14 nm from it where 18 nm are needed (runs 07
# to 09). A blockage taller than each landing by the M3 spacing (18 nm)
# and a 2 nm margin keeps every M3 shape of a signal clear of it. Runs 10
# to 12 grew the landings by 12 nm only: run 11's router then put a V2's M3
# enclosure 14 nm from a landing, 2 nm inside the blockage, and ended with
# 3 spacing markers there. The blockages exist only while the router runs.

proc amvr_keepout_add {} {
    set block [ord::get_db_block]
    set m3    [[ord::get_db_tech] findLayer M3]
    set grow  [expr {round(0.020 * [$block getDbUnitsPerMicron])}]
    set count 0
    set boxes [dict create]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "supply_keepout: no net $net_name" }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] ne $m3} continue
                    set box [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin] - $grow}] \
                                 [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax] + $grow}]]
                    if {[dict exists $boxes $box]} continue
                    dict set boxes $box 1
                    odb::dbObstruction_create $block $m3 {*}$box
                    incr count
                }
            }
        }
    }
    if {!$count} { error "supply_keepout: the grid has no via landing on M3" }
    puts "supply_keepout: $count M3 keep-outs at supply via landings"
}

proc amvr_keepout_remove {} {
    set block [ord::get_db_block]
    set count 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] ne "M3"} continue
        odb::dbObstruction_destroy $obstruction
        incr count
    }
    puts "supply_keepout: $count M3 keep-outs removed"
}
