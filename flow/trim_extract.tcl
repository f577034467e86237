# ============================================================================
# trim_extract.tcl -- extraction of the routed database for the trim
# ============================================================================
# Run by make trim ahead of flow/trim.tcl, in a session of its own: the
# database alone, the cut layers' resistances from the kit's RC set-up
# script (setRC.tcl, in kilohms; the technology LEF gives none), and the
# kit's own extraction rules, which the sign-off extraction reads too. The
# flow's reduced rules (make platform keeps the patterns of M1 to M7 only)
# read run 11's routed database 2.7 ps worse in setup and 2.8 ps better in
# hold than the sign-off run did; with the kit's rules this extraction gave
# the sign-off run's worst slacks to the ps, with the same libraries and
# constraints. make views-timing runs it on the final database too: the
# hand-off views and their SPEF come from that extraction, while the
# finishing stage's own report (6_final.spef) stays on the reduced rules.
# Environment: ODB (database), SPEF (result), PLATFORM_DIR (the flow's
# platform, for setRC.tcl), RCX_RULES (the kit's extraction rules).

read_db $::env(ODB)

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line - name kohm]} continue
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} continue
    $layer setResistance [expr {$kohm * 1000.0}]
    puts [format "trim_extract: %s %.1f ohm" $name [expr {$kohm * 1000.0}]]
    incr cuts
}
close $rc_file
if {$cuts == 0} { error "trim_extract: no cut resistance in $::env(PLATFORM_DIR)/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
puts "trim_extract: $::env(SPEF) written"
