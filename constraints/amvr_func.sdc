# ============================================================================
# amvr_func.sdc -- functional mode constraints
# ============================================================================
# Units: ps and fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# A constraint that would match nothing stops the run instead
proc amvr_ports {patterns {direction ""}} {
    set found {}
    foreach pattern $patterns {
        if {$direction eq ""} {
            set ports [get_ports -quiet $pattern]
        } else {
            set ports [get_ports -quiet -filter "direction == $direction" $pattern]
        }
        if {![llength $ports]} {
            error "amvr_func.sdc: no $direction port matches $pattern"
        }
        lappend found {*}$ports
    }
    return $found
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 1000 [amvr_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

create_clock -name clk_reg -period 4000 [amvr_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold  8  [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# scan_en is held low in functional operation, so every scan flop takes D.
set_case_analysis 0 [amvr_ports scan_en]
# test_mode is held low in functional operation, so resets come from the synchronizers.
set_case_analysis 0 [amvr_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# fakeram_256x64 has a typical view only
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {![llength $sram_cells]} { error "amvr_func.sdc: fakeram_256x64 is not loaded" }
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]

# descriptor and pixel links
set_input_delay  {*}$core_outside -max 450 [amvr_ports {desc_* pix_*} input]
set_input_delay  {*}$core_outside -min 0   [amvr_ports {desc_* pix_*} input]
set_output_delay {*}$core_outside -max 400 [amvr_ports {desc_* pix_*} output]
set_output_delay {*}$core_outside -min 0   [amvr_ports {desc_* pix_*} output]

# reference link
set_input_delay  {*}$core_outside -max 500 [amvr_ports ref_* input]
set_input_delay  {*}$core_outside -min 0   [amvr_ports ref_* input]
set_output_delay {*}$core_outside -max 400 [amvr_ports ref_* output]
set_output_delay {*}$core_outside -min 0   [amvr_ports ref_* output]

# result link
set_input_delay  {*}$core_outside -max 500 [amvr_ports res_* input]
set_input_delay  {*}$core_outside -min 0   [amvr_ports res_* input]
set_output_delay {*}$core_outside -max 400 [amvr_ports res_* output]
set_output_delay {*}$core_outside -min 0   [amvr_ports res_* output]

# scan chains: the last chain is on clk_reg, every other one on clk_core
set reg_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $reg_chain} {incr chain} { lappend core_chains $chain }
set core_scan_in  [amvr_ports [lmap chain $core_chains { string cat scan_in\[ $chain \] }] input]
set core_scan_out [amvr_ports [lmap chain $core_chains { string cat scan_out\[ $chain \] }] output]
set_input_delay  {*}$core_outside -max 500 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# clk_reg interfaces
# ----------------------------------------------------------------------------
set reg_outside [at_mean_arrival clk_reg]

# register port
set_input_delay  {*}$reg_outside -max 1800 [amvr_ports reg_* input]
set_input_delay  {*}$reg_outside -min 0    [amvr_ports reg_* input]
set_output_delay {*}$reg_outside -max 1800 [amvr_ports reg_* output]
set_output_delay {*}$reg_outside -min 0    [amvr_ports reg_* output]

# scan chain on clk_reg
set_input_delay  {*}$reg_outside -max 500 [amvr_ports [format {scan_in[%d]} $reg_chain] input]
set_input_delay  {*}$reg_outside -min 0   [amvr_ports [format {scan_in[%d]} $reg_chain] input]
set_output_delay {*}$reg_outside -max 400 [amvr_ports [format {scan_out[%d]} $reg_chain] output]
set_output_delay {*}$reg_outside -min 0   [amvr_ports [format {scan_out[%d]} $reg_chain] output]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_core_n and rst_reg_n change at any time and are sampled only by the
# first flop of their reset synchronizers. The input delays make the pins
# start paths, and the bound below replaces their relation to the clock.
set_input_delay {*}$core_outside -max 500 [amvr_ports rst_core_n input]
set_input_delay {*}$core_outside -min 0   [amvr_ports rst_core_n input]
set_input_delay {*}$reg_outside  -max 500 [amvr_ports rst_reg_n input]
set_input_delay {*}$reg_outside  -min 0   [amvr_ports rst_reg_n input]
# The input delays count from the registers' mean clock arrival, which
# -ignore_clock_latency leaves in, so each reset bound adds that arrival
# back (zero before the tree). A session with several corners uses the slow one.
proc amvr_mean_arrival {clock} {
    if {[catch {mean_clock_arrival $clock} arrival]} {
        set arrival [mean_clock_arrival $clock slow]
    }
    return $arrival
}

# A core reset edge may reach its synchronizer at any time, so only the wire is bounded, by one clk_core period.
set_max_delay [expr {1000 + [amvr_mean_arrival clk_core]}] -ignore_clock_latency -from [amvr_ports rst_core_n input]
# A register reset edge likewise, by the same wire bound.
set_max_delay [expr {1000 + [amvr_mean_arrival clk_reg]}] -ignore_clock_latency -from [amvr_ports rst_reg_n input]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [amvr_ports {rst_core_n rst_reg_n} input]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing is a four-phase handshake whose
# request and acknowledge pass amvr_sync and whose data stays held until the
# acknowledge, so only the wire needs a bound. One clk_core period keeps the
# skew across a held bus below the synchronizer's two cycles.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Same bound from the register side, for the held parameter bus and the requests.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
