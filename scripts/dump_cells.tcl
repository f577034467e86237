# ============================================================================
# dump_cells.tcl -- cells, banks and pins of a database for the picture
# ============================================================================
# openroad -exit scripts/dump_cells.tcl with ODB and OUT set

read_db $::env(ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc microns {box} {
    global scale
    format "%.3f %.3f %.3f %.3f" \
        [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
        [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]
}

# ----------------------------------------------------------------------------
# Units of the named cells
# ----------------------------------------------------------------------------
# Flops and clock gates keep their RTL path, and their unit is that path.
# Synthesis numbers the logic between them (_123_), and the tools name their
# own buffers (clkbuf_, rebuffer, split, hold); neither carries a unit.
set cells    {}
set numbered {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set id   [$inst getId]
    set name [string map {\\ ""} [$inst getName]]
    set dot  [string last . $name]
    lappend cells $inst
    if {$dot > 0} {
        set unit($id) [string range $name 0 [expr {$dot - 1}]]
    } elseif {[regexp {^_[0-9]+_} $name]} {
        lappend numbered $id
    } else {
        set tool($id) 1
    }
}

# ----------------------------------------------------------------------------
# Units of the numbered logic
# ----------------------------------------------------------------------------
# A numbered cell takes the unit of the cell that it drives, searched
# backwards from the named cells, and logic that drives only ports takes the
# unit of its driver. Clock pins and nets of more than 64 pins (reset, scan
# enable, test mode) are not followed, so that one flop does not claim a
# whole distribution tree.
set fanout_limit 64

proc follow {inst direction} {
    global fanout_limit visited
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {$direction eq "back" && ![$iterm isInputSignal]} continue
        if {$direction eq "forward" && ![$iterm isOutputSignal]} continue
        set key $direction,[$net getId]
        if {[info exists visited($key)]} continue
        set visited($key) 1
        set pins [$net getITerms]
        if {[llength $pins] > $fanout_limit} continue
        foreach pin $pins {
            if {$direction eq "back" ? [$pin isOutputSignal] : [$pin isInputSignal]} {
                lappend found [$pin getInst]
            }
        }
    }
    return $found
}

# Tool buffers pass a unit on but are drawn without one
foreach direction {back forward} {
    set queue {}
    foreach inst $cells {
        if {[info exists unit([$inst getId])]} { lappend queue $inst }
    }
    for {set i 0} {$i < [llength $queue]} {incr i} {
        set inst  [lindex $queue $i]
        set owner $unit([$inst getId])
        foreach next [follow $inst $direction] {
            set id [$next getId]
            if {[info exists unit($id)] || [[$next getMaster] isBlock]} continue
            set unit($id) $owner
            lappend queue $next
        }
    }
}

set left 0
foreach id $numbered {
    if {![info exists unit($id)]} { incr left }
}
puts "dump_cells: [llength $numbered] numbered cells, $left without a unit"

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
set channel [open $::env(OUT) w]
puts $channel "die [microns [$block getDieArea]]"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $channel "macro [string map {\\ ""} [$inst getName]] [microns [$inst getBBox]]"
    }
}

foreach inst $cells {
    set id [$inst getId]
    if {[info exists tool($id)] || ![info exists unit($id)]} {
        set owner -
    } else {
        set owner $unit($id)
    }
    puts $channel "cell $owner [microns [$inst getBBox]]"
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    puts $channel "pin [$bterm getName] [microns [$bterm getBBox]]"
}
close $channel
