# ============================================================================
# views.tcl -- hand-off views of the final block
# ============================================================================
# Run in openroad with DATABASE and VIEWS set (make views): once with CORNER
# empty for the abstract, netlist and constraints, and once for each of
# CORNER=slow, typical and fast. SPEF defaults to the one beside DATABASE.

proc views_input {path} {
    if {![file isfile $path]} { error "views: missing input $path" }
    return $path
}

foreach name {DATABASE VIEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "views: $name is not set" }
}
set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(AMVR_ROOT)]} { set root $::env(AMVR_ROOT) }
set platform $root/build/flow/platform/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set corner ""
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }

set database [views_input $::env(DATABASE)]
set sdc      [views_input $root/constraints/amvr_func.sdc]
set views    $::env(VIEWS)
set stem     [file rootname $database]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef [views_input $::env(SPEF)]
} elseif {[file isfile $stem.spef]} {
    set spef $stem.spef
} else {
    set spef ""
}

# Clocks are propagated from the clock tree stage (4) on, as in the flow
if {![regexp {^(\d+)_} [file tail $database] -> stage]} {
    error "views: [file tail $database] has no stage number, so its clock tree state is unknown"
}
set ::clock_tree_built [expr {$stage >= 4}]

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------
# The abstract session reads the SDC at the slow corner, where the block
# is signed off. A session holds one corner only, because with several the
# timing model of each takes the slow corner's clock to output.
set corner_codes {slow SS typical TT fast FF}
if {$corner eq ""} {
    set library_corner slow
} elseif {[dict exists $corner_codes $corner]} {
    set library_corner $corner
} else {
    error "views: CORNER $corner is none of [dict keys $corner_codes]"
}
set code [dict get $corner_codes $library_corner]

set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach file [list AO_${flavour}_${code}_nldm_211120.lib.gz INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
                      OA_${flavour}_${code}_nldm_211120.lib.gz SEQ_${flavour}_${code}_nldm_220123.lib \
                      SIMPLE_${flavour}_${code}_nldm_211120.lib.gz] {
        lappend libraries [views_input $platform/lib/NLDM/asap7sc7p5t_$file]
    }
}
# The bank has a typical view only, used at every corner
lappend libraries [views_input $platform/lib/NLDM/fakeram_256x64.lib]

source $platform/liberty_suppressions.tcl
foreach library $libraries { read_liberty $library }
read_db $database
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
proc views_parasitics {} {
    global spef platform
    if {$spef ne ""} {
        read_spef $spef
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
}

views_parasitics
set source placement
if {$spef ne ""} { set source [file tail $spef] }
puts "views: [file tail $database] at the $library_corner corner, parasitics from $source"

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------
if {$corner eq ""} {
    source $sdc
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    write_sdc -no_timestamp $views/amvr.sdc

    write_abstract_lef -bloat_occupied_layers $views/amvr.lef

    # Tap, fill and decap cells have no function and no Verilog model
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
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

    # Contents, not links, and no copy left from an earlier database
    foreach {source target} [list $spef amvr.spef $stem.gds amvr.gds] {
        file delete $views/$target
        if {$source eq "" || ![file isfile $source]} continue
        set input  [open $source rb]
        set output [open $views/$target wb]
        fcopy $input $output
        close $input
        close $output
    }
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# write_timing_model counts a clock port's driving cell into every arc.
# OpenSTA has no command that removes a driving cell, and set_drive does not
# replace one, so the SDC is read with the clock ports left out of
# set_driving_cell. The arcs then start at the pin, where the chip's own
# tree drives it.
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
source $sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Loads set after the parasitics are timed wrongly until these are read again
views_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name amvr_$corner -cell_name amvr $views/amvr_$corner.lib
