# ============================================================================
# cts_pre.tcl -- clock wire model and bank clock pins before the tree
# ============================================================================

# The platform models clock wires at 51 ohm/um. The tree is routed on M5
# and above, so its estimate uses M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------
# The tree builder would balance the 20 banks with the clock gates, far
# ahead of the flops. Their pins leave the clock net here and get their own
# buffers on the register tree after it is built.
set ::amvr_bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set clock_pin [$inst findITerm clk]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL" || [$clock_net getName] ne "clk_core"} {
        error "cts_pre: [$inst getName] is not clocked by clk_core"
    }
    $clock_pin disconnect
    lappend ::amvr_bank_clock_pins $clock_pin
}
if {[llength $::amvr_bank_clock_pins] != 20} {
    error "cts_pre: [llength $::amvr_bank_clock_pins] bank clock pins, 20 expected"
}
puts "cts_pre: [llength $::amvr_bank_clock_pins] bank clock pins taken off clk_core"
