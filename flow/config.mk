# ============================================================================
# config.mk -- ORFS design settings for amvr
# ============================================================================
# Read by the flow's Makefile. The project Makefile passes AMVR_ROOT,
# RTL_FILES, PLATFORM_DIR, NUM_CORES and DONT_USE_CELLS on the command line.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = amvr
export DESIGN_NICKNAME = amvr
export PLATFORM        = asap7

export VERILOG_FILES   = $(RTL_FILES)
export SDC_FILE        = $(AMVR_ROOT)/constraints/amvr_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Mapping at the slow corner; LVT first, so flops and clock buffers are LVT.
# FSM extraction is off: it re-encoded u_sched.fetch_slot one-hot, and the
# registers behind it then had no partner in the RTL for the equivalence
# proof (runs 07 and 09).
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc -nofsm
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE     =

# Unpacked arrays become flip-flops named by element and bit.
export SYNTH_CANONICALIZE_TCL = $(AMVR_ROOT)/flow/synth_memories.tcl

# ----------------------------------------------------------------------------
# Timing corners for repair
# ----------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline frozen with the RTL: 48% utilization with macros counted of
# that netlist (37,425 um2), a 4:1 strip and a margin of eight rows, a
# multiple of both the row height and the M4 track pitch. The core holds
# 517 rows of 10,341 sites.
export DIE_AREA  = 0 0 562.777 143.934
export CORE_AREA = 2.16 2.16 560.574 141.75

export FOOTPRINT_TCL       = $(AMVR_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(AMVR_ROOT)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(AMVR_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(AMVR_ROOT)/flow/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(AMVR_ROOT)/flow/place_pre.tcl
export POST_GLOBAL_PLACE_TCL  = $(AMVR_ROOT)/flow/place_connect.tcl

export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Resizing
# ----------------------------------------------------------------------------
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree's own repair is replaced by repair after the SDC is read again,
# since the port budgets follow the tree.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(AMVR_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(AMVR_ROOT)/flow/cts_post.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL         = $(AMVR_ROOT)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL        = $(AMVR_ROOT)/flow/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Eleven passes with the stubborn-tiles pass. With the M3 keep-outs run 10
# reached no marker in that pass at a peak of 27.8 GB on 14 threads; run 07
# without them had peaked at 45.2 GB there.
export DETAILED_ROUTE_END_ITERATION = 11
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL        = $(AMVR_ROOT)/flow/detail_route_post.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The banks are abstracts without layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram_256x64
