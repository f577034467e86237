# ============================================================================
# amvr_shift.sdc -- scan shift mode constraints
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
            error "amvr_shift.sdc: no $direction port matches $pattern"
        }
        lappend found {*}$ports
    }
    return $found
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 5000 [amvr_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

create_clock -name clk_reg -period 5000 [amvr_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold  8  [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# scan_en is held high while shifting, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [amvr_ports scan_en]
# test_mode is held high during test, so the reset pins reach the logic directly.
set_case_analysis 1 [amvr_ports test_mode]
# The tester holds both reset pins inactive while it shifts, so they carry no
# timing in this mode. Without this their hold against the synchronizers'
# first stages took a chain of delay cells that broke the functional mode's
# bound on the same wire (run 09).
set_case_analysis 1 [amvr_ports {rst_core_n rst_reg_n}]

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
if {![llength $sram_cells]} { error "amvr_shift.sdc: fakeram_256x64 is not loaded" }
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]

# the last scan chain is on clk_reg, every other one on clk_core
set reg_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $reg_chain} {incr chain} { lappend core_chains $chain }
set core_inputs  [amvr_ports [concat {desc_* pix_* ref_* res_*} \
                                  [lmap chain $core_chains { string cat scan_in\[ $chain \] }]] input]
set core_outputs [amvr_ports [concat {desc_* pix_* ref_* res_*} \
                                  [lmap chain $core_chains { string cat scan_out\[ $chain \] }]] output]

set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# clk_reg interfaces
# ----------------------------------------------------------------------------
set reg_outside [at_mean_arrival clk_reg]

set reg_inputs  [amvr_ports [list reg_* [format {scan_in[%d]} $reg_chain]] input]
set reg_outputs [amvr_ports [list reg_* [format {scan_out[%d]} $reg_chain]] output]

set_input_delay  {*}$reg_outside -max 2000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ----------------------------------------------------------------------------
# No chain crosses a domain, but the functional crossings stay in the netlist
# and the two test clocks are still independent sources. Their wires keep the
# functional mode's bound of 1000 ps.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Same bound from the register side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
