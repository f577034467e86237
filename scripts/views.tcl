# ============================================================================
# views.tcl -- hand-off views and timing reports of the final block
# ============================================================================
# Run by make views, one STEP a session: abstract, liberty (CORNER) and
# timing (MODE and CORNER) in openroad, check in tclsh.

proc views_input {path} {
    if {![file isfile $path] || [file size $path] == 0} { error "views: missing input $path" }
    return $path
}

proc views_read {path} {
    set channel [open [views_input $path] r]
    set text [read $channel]
    close $channel
    return $text
}

proc views_write {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc views_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "views: $name is not set"
}

set step    [views_setting STEP]
set views   [views_setting VIEWS]
set root    [views_setting AMVR_ROOT [file dirname [file dirname [file normalize [info script]]]]]
set modes   {func shift}
set corners {slow SS typical TT fast FF}

# ----------------------------------------------------------------------------
# Completeness of the hand-off
# ----------------------------------------------------------------------------
# The last step needs no database. It lists every view, fails on one that
# is missing or empty, and gathers the summaries of the timing and IR
# reports.
if {$step eq "check"} {
    set files {amvr.gds amvr.lef amvr.v amvr.spef ir/ir.rpt}
    foreach mode $modes { lappend files amvr_$mode.sdc }
    foreach corner [dict keys $corners] {
        lappend files amvr_$corner.lib
        foreach mode $modes { lappend files timing/${mode}_$corner.rpt timing/${mode}_$corner.sdc }
    }
    foreach net {VDD VSS} { lappend files ir/drop_map_$net.csv ir/voltage_$net.csv }
    set missing {}
    foreach file $files {
        if {![file isfile $views/$file] || [file size $views/$file] == 0} { lappend missing $file }
    }
    if {[llength $missing]} { error "views: missing or empty in $views: [join $missing {, }]" }

    set summary "Worst slack with extracted parasitics, from the timing reports (ps)\n\n"
    append summary [format "%-6s %-8s %-6s %14s %14s %10s\n" Mode Corner Check "Worst slack" TNS Failing]
    foreach mode $modes {
        foreach corner [dict keys $corners] {
            set text [views_read $views/timing/${mode}_$corner.rpt]
            foreach check {setup hold} {
                if {![regexp -line "^$check\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s*$" $text -> worst total failing]} {
                    error "views: timing/${mode}_$corner.rpt has no $check summary"
                }
                append summary [format "%-6s %-8s %-6s %14s %14s %10s\n" $mode $corner $check $worst $total $failing]
            }
        }
    }
    set ir [views_read $views/ir/ir.rpt]
    foreach net {VDD VSS} {
        if {![regexp -line "^$net\\s.*$" $ir line]} { error "views: ir/ir.rpt has no $net row" }
    }
    append summary "\nStatic drop at the workload's power, from ir/ir.rpt\n\n"
    append summary [join [regexp -all -inline -line {^(?:Net |VDD |VSS |Load: ).*$} $ir] \n]\n
    views_write $views/summary.rpt $summary
    puts -nonewline $summary
    puts "views: [llength $files] files in $views"
    exit
}

set platform [views_setting PLATFORM_DIR $root/build/flow/platform/asap7]
set database [views_input [views_setting DATABASE]]
set stem     [file rootname $database]
file mkdir $views

# Clocks are propagated from the clock tree stage (4) on, as in the flow
if {![regexp {^(\d+)_} [file tail $database] -> stage]} {
    error "views: [file tail $database] has no stage number, so its clock tree state is unknown"
}
set ::clock_tree_built [expr {$stage >= 4}]

# ----------------------------------------------------------------------------
# Abstract, netlist and copies
# ----------------------------------------------------------------------------
if {$step eq "abstract"} {
    read_db $database
    set block [ord::get_db_block]

    write_abstract_lef -bloat_occupied_layers $views/amvr.lef

    # The abstract must carry every port, the supplies only on M7 at the
    # feed points, and obstructions from M1 to M7 and above none of them
    set pin ""
    set obstruction 0
    set layer ""
    set pin_layers {}
    set pin_shapes {}
    set blocked {}
    set used {}
    set macro 0
    foreach line [split [views_read $views/amvr.lef] \n] {
        set line [string trim $line]
        if {$line eq "MACRO amvr"} { set macro 1 }
        if {[regexp {^PIN (\S+)$} $line -> pin]} {
            dict set pin_shapes $pin 0
            continue
        }
        if {$pin ne "" && $line eq "END $pin"} { set pin "" }
        if {$line eq "OBS"} { set obstruction 1 }
        if {$obstruction && $line eq "END"} { set obstruction 0 }
        if {[regexp {^LAYER (\S+)} $line -> layer]} {
            dict set used $layer 1
            if {$pin ne ""} { dict set pin_layers $pin $layer 1 }
            if {$obstruction} { dict set blocked $layer 1 }
        }
        if {$pin ne "" && [regexp {^(RECT|POLYGON)\s} $line]} { dict incr pin_shapes $pin }
    }
    set problems {}
    if {!$macro} { lappend problems "no MACRO amvr" }
    set feeds 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pin_shapes $name]} {
            lappend problems "no PIN $name"
            continue
        }
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        set shapes 0
        foreach bpin [$bterm getBPins] { incr shapes [llength [$bpin getBoxes]] }
        set layers [dict keys [dict get $pin_layers $name]]
        if {$layers ne "M7"} { lappend problems "$name is on [join $layers {, }]" }
        if {[dict get $pin_shapes $name] != $shapes} {
            lappend problems "$name has [dict get $pin_shapes $name] shapes, the database $shapes"
        }
        incr feeds $shapes
    }
    if {!$feeds} { lappend problems "no supply pins" }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {![dict exists $blocked $layer]} { lappend problems "no obstruction on $layer" }
    }
    foreach layer {M8 M9 V7 V8} {
        if {[dict exists $used $layer]} { lappend problems "a shape on $layer" }
    }
    if {[llength $problems]} { error "views: amvr.lef: [join $problems {; }]" }
    puts "views: amvr.lef holds [llength [$block getBTerms]] pins, $feeds supply shapes on M7"

    # Tap, fill and decap cells have no function and no Verilog model
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $physical} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH}} {
            lappend physical [$master getName]
        }
    }
    puts "views: netlist without [join [lsort $physical] {, }]"
    write_verilog -remove_cells $physical $views/amvr.v
    if {![regexp {(?:^|\n)module amvr\s*\(} [views_read $views/amvr.v]]} { error "views: amvr.v has no module amvr" }

    # Contents, not links. The kit's rules hold one extraction corner, so a
    # single SPEF serves the three timing corners.
    set copies [list [views_setting SPEF] amvr.spef $stem.gds amvr.gds]
    foreach mode $modes {
        set sdc constraints/amvr_$mode.sdc
        if {![string match "*\"$sdc\"*" [views_read $root/signoff/amvr.toml]]} {
            error "views: the sign-off configuration does not read $sdc"
        }
        lappend copies $root/$sdc amvr_$mode.sdc
    }
    foreach {source target} $copies {
        views_input $source
        file delete $views/$target
        set input  [open $source rb]
        set output [open $views/$target wb]
        fcopy $input $output
        close $input
        close $output
    }
    exit
}

# ----------------------------------------------------------------------------
# One corner and its parasitics
# ----------------------------------------------------------------------------
# A session holds one corner only, because with several, write_timing_model
# gives every model the slow corner's clock to output.
set corner [views_setting CORNER]
if {![dict exists $corners $corner]} { error "views: CORNER $corner is none of [dict keys $corners]" }
set code [dict get $corners $corner]

# The kit's clock gates (ICGx*) give their CLK to GCLK arcs a condition,
# ENA or SE. OpenSTA reads a gate whose ENA or SE is held at 1 as passing
# no rising edge, so in the shift mode, where scan_en and test_mode are
# held at 1, every register behind a gate went untimed and the port
# budgets' mean clock arrival left them out (run 12's shift views chose
# another reference pin than sign-off, and read hold at FF 7 ps worse).
# The sequential libraries are therefore read from a run-time copy, beside
# the views folder and never handed off, without that condition, as the
# sign-off run reads them. The copy must drop it at least once: shown to
# fail on a one-cell text library whose gate arc has another condition,
# with 'no conditional clock gate arc'.
proc views_ungated_copy {path} {
    global views
    set text [views_read $path]
    set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
    if {!$count} { error "views: no conditional clock gate arc in $path" }
    set folder [file join [file dirname $views] views_liberty]
    file mkdir $folder
    set copy [file join $folder [file tail $path]]
    views_write $copy $text
    puts "views: [file tail $path] read without the condition of $count clock gate arcs"
    return $copy
}

set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach file [list AO_${flavour}_${code}_nldm_211120.lib.gz INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
                      OA_${flavour}_${code}_nldm_211120.lib.gz SEQ_${flavour}_${code}_nldm_220123.lib \
                      SIMPLE_${flavour}_${code}_nldm_211120.lib.gz] {
        set library [views_input $platform/lib/NLDM/asap7sc7p5t_$file]
        if {[string match SEQ_* $file]} { set library [views_ungated_copy $library] }
        lappend libraries $library
    }
}
# The bank has a typical view only, used at every corner
lappend libraries [views_input $platform/lib/NLDM/fakeram_256x64.lib]

source $platform/liberty_suppressions.tcl
foreach library $libraries { read_liberty $library }
read_db $database

# Without SPEF, for an earlier database, the placement estimate stands in
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef [views_input $::env(SPEF)]
    set parasitics [file tail $spef]
} else {
    set spef ""
    set parasitics "placement estimate"
}

proc views_parasitics {} {
    global spef platform
    if {$spef ne ""} {
        read_spef $spef
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
}

# Every driver with a load must be annotated, or the SPEF is not this
# layout's. Ports and outputs that drive nothing have no parasitics.
proc views_annotation {} {
    global spef parasitics database
    if {$spef eq ""} return
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { error "views: no parasitic annotation report" }
    set loaded {}
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL"} {
            set net [$port getNet]
            if {$net ne "NULL" && [llength [$net getITerms]]} { lappend loaded $name }
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            lappend loaded $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] || ![regexp {Found 0 partially unannotated drivers} $text]} {
        error "views: $parasitics leaves drivers of [file tail $database] unannotated: [lrange $loaded 0 9]"
    }
    puts "views: every loaded net annotated, $count drivers without a load"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# write_timing_model counts a clock port's driving cell into every arc.
# OpenSTA has no command that removes a driving cell, and set_drive does not
# replace one, so the SDC is read with the clock ports left out of
# set_driving_cell. The arcs then start at the pin, where the chip's own
# tree drives it. This changes the constraints as read, so the reports of
# the func mode come from a session of their own.
if {$step eq "liberty"} {
    views_parasitics
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {
        set data_ports [all_inputs -no_clocks]
        set kept {}
        set skipped {}
        foreach port [lindex $args end] {
            if {$port in $data_ports} { lappend kept $port } else { lappend skipped [get_full_name $port] }
        }
        puts "views: no driving cell on [join $skipped {, }]"
        if {[llength $kept]} { views_set_driving_cell {*}[lrange $args 0 end-1] $kept }
    }
    source $root/constraints/amvr_func.sdc
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

    # Loads set after the parasitics are timed wrongly until these are read again
    views_parasitics
    views_annotation
    puts "views: [file tail $database] at the $corner corner, parasitics from $parasitics"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    set model $views/amvr_$corner.lib
    write_timing_model -library_name amvr_$corner -cell_name amvr $model

    # Every port is a pin or a bus of the model, and each clock pin carries
    # the insertion delay of its tree
    set text [views_read $model]
    set problems {}
    set starts [regexp -all -indices -inline -line {^    (?:pin|bus)\("[^"]+"\)} $text]
    set groups {}
    foreach start $starts end [concat [lrange $starts 1 end] [list [list [string length $text] 0]]] {
        set first [lindex $start 0]
        set group [string range $text $first [expr {[lindex $end 0] - 1}]]
        regexp {"([^"]+)"} $group -> group_name
        dict set groups $group_name $group
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        regsub {\[\d+\]$} $name {} base
        if {![dict exists $groups $name] && ![dict exists $groups $base]} { lappend problems "no pin $name" }
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            foreach kind {min_clock_tree_path max_clock_tree_path} {
                if {![dict exists $groups $name] || [string first $kind [dict get $groups $name]] < 0} {
                    lappend problems "no $kind on $name"
                }
            }
        }
    }
    foreach kind {setup_rising hold_rising rising_edge} {
        if {[string first "timing_type : $kind;" $text] < 0} { lappend problems "no $kind arc" }
    }
    if {[llength $problems]} { error "views: [file tail $model]: [join $problems {; }]" }
    puts "views: [file tail $model] written"
    exit
}

if {$step ne "timing"} { error "views: STEP $step is none of abstract, liberty, timing, check" }

# ----------------------------------------------------------------------------
# Timing reports of one mode and corner
# ----------------------------------------------------------------------------
set mode [views_setting MODE]
if {$mode ni $modes} { error "views: MODE $mode is none of $modes" }
views_parasitics
source [views_input $root/constraints/amvr_$mode.sdc]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
views_parasitics

file mkdir $views/timing
set name     ${mode}_$corner
set sdc_read $views/timing/$name.sdc
set report   [open $views/timing/$name.rpt w]
write_sdc -no_timestamp $sdc_read

# A section's command output is captured and must not be empty, nor miss
# the text that shows it ran; a script may also return text of its own
proc views_section {title script {expect ""}} {
    global report
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} text]
    set captured [sta::redirect_string_end]
    if {$failed} { error "views: section $title: $text" }
    append text $captured
    if {[string trim $text] eq "" || ($expect ne "" && [string first $expect $text] < 0)} {
        error "views: section $title is empty or incomplete"
    }
    set rule [string repeat - 78]
    puts $report "$rule\n$title\n$rule\n\n[string trimright $text]\n"
    flush $report
}

proc views_ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc views_range {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$low == $high} { return [format %.0f $low] }
    return [format "%.0f to %.0f" $low $high]
}

puts $report "amvr timing, mode $mode, corner $corner ($code), [file tail $database], parasitics from $parasitics\n"

views_annotation
views_section "Parasitic annotation" {
    report_parasitic_annotation
} "unannotated"

# Summary
views_section "Summary" {
    set table [format "%-6s %14s %14s %10s\n" Check "Worst slack" TNS Failing]
    foreach {check side} {setup max hold min} {
        set worst [views_ps [sta::worst_slack_cmd $side]]
        set total [views_ps [sta::total_negative_slack_cmd $side]]
        append table [format "%-6s %14s %14s %10d\n" $check $worst $total [sta::endpoint_violation_count $side]]
    }
    append table "\nTimes in ps. Worst slack and the failing endpoints of every path group,\n"
    append table "crossing bounds and reset bounds included.\n"
} "setup"

# Worst paths of each path group
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set fields {slew cap fanout}
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set expect [expr {$group in $clock_names ? "Startpoint" : ""}]
    foreach {check side} {setup max hold min} {
        views_section "Worst $check path, group $group" {
            report_checks -path_group [list $group] -path_delay $side -group_path_count 1 \
                -format full_clock_expanded -fields $fields -digits 1
        } $expect
    }
}

# Port budgets as written back, by interface, direction and clock
set written [string map {"\\\n" " "} [views_read $sdc_read]]
set budgets {}
set group_ports {}
set references {}
foreach line [split $written \n] {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s+(.*)$} $line -> direction value rest]} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock]} continue
    if {![regexp {\[get_ports \{([^\}]+)\}\]} $rest -> ports]} continue
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> pin]} { dict set references $clock $pin }
    set sides {max min}
    if {[regexp {\-min\M} $rest]} { set sides min }
    if {[regexp {\-max\M} $rest]} { set sides max }
    foreach port $ports {
        regsub {[_\[].*$} $port {} interface
        set group "$interface $direction $clock"
        foreach side $sides { dict lappend budgets $group $side $value }
        dict set group_ports $group $port 1
    }
}
if {![dict size $budgets]} { error "views: [file tail $sdc_read] sets no port delay" }

proc views_port_path {direction ports side} {
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    return [find_timing_paths $from [get_ports $ports] -path_delay $side -group_path_count 1]
}

set table [format "%-24s %5s %12s %12s %12s %12s\n" Group Ports "Delay max" "Delay min" "Setup slack" "Hold slack"]
foreach group [lsort [dict keys $budgets]] {
    lassign $group interface direction clock
    set ports [dict keys [dict get $group_ports $group]]
    set delays [dict get $budgets $group]
    set row [list $group [llength $ports]]
    foreach side {max min} {
        set values {}
        foreach {key value} $delays { if {$key eq $side} { lappend values $value } }
        lappend row [views_range $values]
    }
    foreach side {max min} {
        set path [views_port_path $direction $ports $side]
        lappend row [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "no path"}]
    }
    append table [format "%-24s %5d %12s %12s %12s %12s\n" {*}$row]
}
set unbudgeted {}
foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    set found 0
    dict for {group names} $group_ports { if {[dict exists $names $port_name]} { set found 1; break } }
    if {!$found} { lappend unbudgeted $port_name }
}
views_section "Port budgets" {
    set text $table
    append text "\nDelays in ps outside the block, as read, against the clock at the\n"
    append text "reference pin of each clock (section Clocks). Slack is the worst of the\n"
    append text "group's paths. No path means that case analysis or an exception\n"
    append text "leaves none.\n"
    append text "Ports without a delay: [join $unbudgeted {, }]\n"
} "Group"

foreach group [lsort [dict keys $budgets]] {
    lassign $group interface direction clock
    set ports [dict keys [dict get $group_ports $group]]
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check side} {setup max hold min} {
        views_section "Worst $check path, ports $group" {
            report_checks $from [get_ports $ports] -path_delay $side -group_path_count 1 \
                -format full_clock_expanded -fields $fields -digits 1
        }
    }
}

# Clock tree figures
proc views_port_registers {ports} {
    set found {}
    foreach port $ports {
        set direction [get_property $port direction]
        set path [views_port_path $direction [get_full_name $port] max]
        if {![llength $path]} continue
        set pin [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        if {[$pin is_top_level_port]} continue
        foreach clock_pin [get_pins -quiet -of_objects [$pin instance]] {
            if {[get_property $clock_pin is_register_clock]} { dict set found [get_full_name $clock_pin] $clock_pin }
        }
    }
    return $found
}

set port_registers [views_port_registers [concat [all_inputs -no_clocks] [all_outputs]]]
set table ""
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set registers {}
    set banks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_clock_gate]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        set slew  [get_property $pin slew_max]
        if {$early eq "" || $late eq ""} continue
        set entry [list [get_full_name $pin] $early $late $slew]
        if {[get_property $inst is_memory]} { lappend banks $entry } else { lappend registers $entry }
    }
    if {![llength $registers]} { error "views: no register clock pin of $clock_name has an arrival" }
    set mean [mean_clock_arrival $clock_name]
    set reference [expr {[dict exists $references $clock_name] ? [dict get $references $clock_name] : "none (ideal clock)"}]

    if {![get_property $clock is_propagated]} {
        append table [format "%s, period %.0f ps, ideal, so no tree figures\n\n" $clock_name [get_property $clock period]]
        continue
    }
    append table [format "%s, period %.0f ps, propagated\n" $clock_name [get_property $clock period]]
    append table [format "  %-34s %s\n" "port delays count from" $reference]
    append table [format "  %-34s %.1f ps\n" "mean arrival at the registers" $mean]
    foreach {label entries} [list registers $registers banks $banks] {
        if {![llength $entries]} continue
        set early [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
        set late  [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }]]
        append table [format "  %-34s %.1f to %.1f ps, %d pins\n" "insertion delay, $label" $early $late [llength $entries]]
    }
    set worst {"" 0}
    foreach entry [concat $registers $banks] {
        if {[lindex $entry 3] > [lindex $worst 1]} { set worst [list [lindex $entry 0] [lindex $entry 3]] }
    }
    append table [format "  %-34s %.1f ps at %s\n" "clock-pin slew, worst" [lindex $worst 1] [lindex $worst 0]]

    set offsets {}
    foreach entry $registers {
        lassign $entry pin_name early late
        if {![dict exists $port_registers $pin_name]} continue
        lappend offsets [list [expr {($early + $late) / 2 - $mean}] $pin_name]
    }
    if {[llength $offsets]} {
        set sorted [lsort -real -index 0 $offsets]
        lassign [lindex $sorted 0] low low_pin
        lassign [lindex $sorted end] high high_pin
        append table [format "  %-34s %d\n" "port registers" [llength $offsets]]
        append table [format "  %-34s %+.1f ps at %s\n" "earliest against the mean" $low $low_pin]
        append table [format "  %-34s %+.1f ps at %s\n" "latest against the mean" $high $high_pin]
        append table [format "  %-34s %.1f ps\n" "skew at the port registers" [expr {$high - $low}]]
    }
    append table \n
}
views_section "Clocks" {
    set text $table
    append text "Arrivals are the rising edge at each clock pin, early to late, with\n"
    append text "the derates; a port register is the register at the far end of a port's\n"
    append text "worst setup path, and its arrival the midpoint of early and late.\n\n"
    report_clock_latency -digits 1
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    set text
} "period"

close $report
puts "views: timing/$name.rpt written"
