# ============================================================================
# amvr.toml -- sign-off configuration of the amvr block
# ============================================================================
# The limits, the reduced stack's top layers (M7 for signals and supplies)
# and the SRAM power come from the locked file.

include = "signoff/amvr.limits.toml"
design  = "design.json"

# At about 180,000 cells every tool takes several times its default time
patience = 4

[files]
synth = "build/flow/results/asap7/amvr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/amvr/base/6_final.odb"
gds   = "build/flow/results/asap7/amvr/base/6_final.gds"

# ----------------------------------------------------------------------------
# Reduced stack
# ----------------------------------------------------------------------------
# The technology LEF without M8, M9, V7 and V8, as make platform derives it.
[platform]
lef = ["build/flow/platform/asap7/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/amvr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amvr_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched in placement, so the scan ports only stand in the RTL"

# ----------------------------------------------------------------------------
# Unused port bits
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["desc_data[6]", "desc_data[7]", "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]",
          "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]",
          "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]",
          "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]",
          "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]",
          "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "reserved descriptor bits, which the interface specification requires to be 0 and the design ignores"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
          "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register field is 20 bits, so write data bits 31 to 20 are ignored"

[[allow]]
what   = "constant_output"
names  = ["res_data[95]"]
reason = "bit 95 of both record types is reserved and always 0"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The supply pins are M7 boxes at the north and south ends of every M7 strap
# (flow/pdn.tcl), the points where the chip grid meets the block. Sign-off
# feeds each net over its block pins, so these are the sources.
[power]
mode = "func"

# ----------------------------------------------------------------------------
# Crossings (draft: names follow the planned unit and wrapper names)
# ----------------------------------------------------------------------------
# The shift mode holds both reset pins by case analysis, so they cross
# nothing there.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by its own amvr_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.param_request", "u_regs.snap_request", "u_regs.param_acknowledge", "u_regs.snap_acknowledge"]
reason = "four-phase handshake requests and acknowledges, each through amvr_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage3", "u_reg_reset.stage3"]
reason = "each domain sees the other's synchronized reset through amvr_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.committed"]
reason = "the committed parameter set is held until the core acknowledges its copy"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.capture"]
reason = "the counter snapshot is captured in the core and held until the register side acknowledges it"
