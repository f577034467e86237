..
   ===========================================================================
   integration.rst  --  hand-off notes for chip integration
   ===========================================================================

=================================
Outcrop-AMVR integration notes
=================================

Outcrop-AMVR (block ``amvr``) is placed once in each encode pipe, between
integer search to the north and mode decision to the south. It is one flat
hard block in ASAP7 on the reduced seven-layer stack (M1 to M7). Because
the stack ends at M7 and the block uses all seven layers, the chip routes
no signal over it and meets its power grid on M7 at the north and south
edges. The behaviour at the ports is given in the interface specification
(*Outcrop-AMVR interface specification*), and the floorplan, clocking and
grid are derived in the design specification (*Outcrop-AMVR design
specification*). ``make views`` writes the hand-off views of the final
database into ``build/views/`` (section 7).

1 Outline and pins
==================

1.1 Outline
-----------

The block is a 4:1 strip. The core is sized for 48% utilization of the
synthesized area with the banks counted (design specification, section
7), and a margin of 2.16 um, eight rows, surrounds it on every side. The
outline of the final database is the ``SIZE`` of ``build/views/amvr.lef``.
The abstract blocks each layer that the block uses over its whole extent,
M1 to M7 included, and the chip reaches the block only at its pins.

1.2 Signal pins
---------------

The pins follow the data flow. The links from integer search and
reference fetch enter on the north edge, the result link leaves on the
south edge, and the register port, both clocks, the resets and the test
pins are on the west edge. North and south pins are on M5, which crosses
the banks because their obstructions stop at M4. West pins are on M4.
Pins are at least 0.192 um apart. The table gives the pins of each
interface, 473 in all.

=============== ====== ====== ===== ==========================================
Interface       Edge   Layer  Pins  Region
=============== ====== ====== ===== ==========================================
``pix_``        north  M5     66    over the west pair of CTU banks
``ref_``        north  M5     66    over the four pairs of reference banks
``desc_``       north  M5     66    over the east pair of CTU banks
``res_``        south  M5     98    between the two presence-table groups
``reg_``        west   M4     75    from above table A to the core's top edge
clocks, resets  west   M4     4     as ``reg_``
scan, test      west   M4     98    as ``reg_``
=============== ====== ====== ===== ==========================================

The north interfaces lie from west to east in the order ``pix_``,
``ref_``, ``desc_``, each over the banks that it fills. Inside its region
the pin placer orders the pins for the shortest wires, so the bits of a
bus are not in index order and the interfaces of the west edge are
interleaved. The abstract gives the box of every pin.

2 Power
=======

2.1 Grid and feed points
------------------------

The grid uses M1 and M2 followpins, vertical straps on M5, horizontal
straps on M6 and vertical straps on M7 (design specification, section 8).
The table gives the straps of the two top layers, which signals share
(``flow/pdn.tcl``). The share is the part of the layer's tracks that the
straps block, counted with the wide-metal spacing, as the floorplan check
measured it in run 04. The specification allows 25% on each.

====== ========== =========== =========== ================= ========
Layer  Direction  Width (um)  Pitch (um)  Straps            Share
====== ========== =========== =========== ================= ========
M7     vertical   0.544       5.440       VSS, VDD pair     24.8%
M6     horizontal 0.544       5.760       VSS, VDD pair     23.2%
====== ========== =========== =========== ================= ========

The two straps of a pair are 0.096 um apart, and on M7 the VSS strap
lies west of the VDD strap. Each M7 strap runs from the south edge to the
north edge, and both of its ends are pins of its net on M7. These pins
are the feed points, one VSS and one VDD pin every 5.44 um on each of the
two edges. They are the ``VDD`` and ``VSS`` pins of
``build/views/amvr.lef``.

The chip grid must meet all feed points on M7, at both ends of each
strap and for both rails. The drop of the block is computed with each
strap fed at both ends. Under a uniform load a strap fed at one end only
drops about four times as much.

2.2 Drop budget
---------------

The specification allows a static drop of 3% per rail, with 3 mW counted
for each active bank. That limit applies to the block fed as given, with
the feed points held at the supply. In the chip the drop of the chip grid
up to the feed points adds to that of the block. In a hierarchy the limit
is therefore shared between the levels, and the share of the block is not
decided. The static drop measured at placement is 18.48% on VDD and
18.28% on VSS at 275.5 mW (run 03), and it stands open in
``signoff/pending``.

3 Reduced stack
===============

The block is built on a technology set-up that ``make platform`` derives
from the installed ASAP7 kit (``flow/platform.tcl``). It is written to
``build/flow/platform/asap7``, where the files that it does not edit are
links into the kit, so the kit itself stays unchanged. The set-up removes
V7, M8, V8 and M9, and with them V9 and Pad, which would otherwise join M7
to nothing. The table gives what is removed from each derived file.

============================== ============================================
File                           Removed
============================== ============================================
technology LEF                 the ``LAYER`` sections of the six layers,
                               and every ``VIA`` and ``VIARULE`` section
                               that names one of them
``setRC.tcl`` (RC tables)      the ``set_layer_rc`` lines of V7 and V8, the
                               only removed layers that the kit's table
                               lists
``rcx_patterns.rules``         the sections of metals 8 to 10 (M8, M9 and
                               Pad) and every section measured against one
                               of them, and ``LayerCount`` becomes 7
``openRoad/make_tracks.tcl``   the routing tracks of those layers
KLayout ``asap7.lyt``          the connections through those layers
============================== ============================================

The routing layers are set by the flow settings (``flow/config.mk``): M2
to M7 for signals and M4 to M7 for clocks. The kit's own default top
routing layer is already M7, and ``make platform`` stops with an error if
the kit's ``config.mk`` no longer sets it so.

Three checks hold the build to the seven layers:

- ``make platform`` ends by reading its own output. It fails if the
  technology LEF still names one of the six removed layers or has lost
  one of M1 to M7 or V1 to V6, if ``setRC.tcl`` still names M8, M9, V7
  or V8, or if a metal section of the extraction rules is numbered above
  7.
- ``make check-gds-layers`` (``scripts/check_gds_layers.py``, a step of
  ``make signoff``) reads the final GDS with KLayout and counts the shapes
  on GDS layers 75 (V7), 80 (M8), 85 (V8) and 90 (M9), every datatype,
  flat through the hierarchy. It fails on any such shape, and also on a
  file that it cannot read or that holds no shapes. ``make views`` runs
  the same script on the GDS of the hand-off.
- ``make views`` fails if the abstract has a shape on M8, M9, V7 or V8.

The sign-off configuration reads the derived technology LEF and sets M7
as the top layer for signals and supplies (``signoff/amvr.toml`` and its
limits), which the sign-off routing check holds the layout to.

4 Clocks
========

Both clocks enter at the west end and are asynchronous to each other.
Each crossing between them inside the block is a four-phase handshake
(design specification, section 2.3), and the chip needs no relation
between the two. The table gives the periods of the two timed modes.

=========== ========== ========== ============================================
Clock       func       shift      Domain
=========== ========== ========== ============================================
clk_core    1.000 ns   5.000 ns   datapath, banks, links, decision
clk_reg     4.000 ns   5.000 ns   register port and its side of the crossings
=========== ========== ========== ============================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Each
clock pin drives a clock tree inside the block. The timing models give
the insertion delay of the tree at each corner as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock
pins, and the load of the pin as its capacitance
(``build/views/amvr_slow.lib`` and the other two models).

The tree builder balances the clock gates against the free registers
only coarsely, so ``flow/clock_balance.tcl`` evens out the branches after
it: it delays the free register tree and the early gates with buffer
chains and moves late gates to earlier nets of the free tree. In run 07
this put the ``clk_core`` registers at a mean of 774.9 ps at SS after the
tree stage (placement parasitics; run 06 without it: 722.8 ps, with the
gated groups spread from 81 ps before to 101 ps after the mean). On the
routed database, ``flow/eco_clock.tcl`` gives a leaf buffer a twin among
its far registers where their clock slew exceeds 60 ps at the slow
corner, and delays registers at the end of a port's worst path that are
clocked more than 40 ps before the mean (run 09: five leaves split, four
registers delayed by one buffer each).

Each of the 20 banks has its clock pin fed by a separate buffer on the
``clk_core`` tree, chosen so that the banks' clock arrives about 40 ps
before the mean arrival at the registers at the slow corner (run 07: 26
to 51 ps before it). The early
edge covers most of the banks' 50 ps input hold. It is part of the tree
inside the block and needs nothing from the chip.

5 Resets
========

Each domain has an active-low reset pin. Both pins are asynchronous. The
chip may assert and release them at any time, because each is sampled
through a synchronizer of its domain's clock before it resets any logic
(interface specification, section 5.1). Both clocks must run during
either reset. The table gives the minimum low times (interface
specification, section 5.3).

=========== ========================================== ===================
Reset       Minimum low time                           At nominal clocks
=========== ========================================== ===================
rst_core_n  32 ``clk_core`` and 8 ``clk_reg`` cycles   32 ns
rst_reg_n   8 ``clk_reg`` and 32 ``clk_core`` cycles   32 ns
=========== ========================================== ===================

Either reset may be asserted alone, in mid-traffic. The table gives what
each one does and where the interface specification gives the details.

=========== ================================================= ============
Reset       Effect                                            Section
=========== ================================================= ============
rst_core_n  Clears the window, pixel buffer, blocks in        5.1, 4.3
            flight, slice sums, counters and table state.
            Beats on the first three rising ``clk_core``
            edges after the pin falls are discarded, and from
            the fourth edge no link accepts or offers a beat.
            The link partners restart with a full
            window update and a descriptor that carries
            ``pic_start`` and ``slice_start``. The register
            side keeps its registers and reloads the core
            when the reset ends.
rst_reg_n   Returns the held and committed parameter sets to  5.2, 4.3, 6
            their reset values, and ``reg_ack`` is low from
            the fourth rising ``clk_reg`` edge after the pin
            falls. The core keeps working with its active
            set and takes the reset values from the next
            slice start. A request that is not acknowledged
            when the pin falls is lost, and the master
            repeats it.
=========== ================================================= ============

In ``test_mode`` the reset pins reset the logic directly, so that capture
can control them. The functional SDC bounds only the wire from each reset
pin to its synchronizer, to 1,000 ps, and gives the pins no hold check.

6 Scan
======

Every flip-flop is a scan flip-flop, and the ports carry 48 chains. The
table gives the chains by clock.

=========== ========================================= ============
Chains      Ports                                     Clock
=========== ========================================= ============
0 to 46     ``scan_in[46:0]``, ``scan_out[46:0]``     clk_core
47          ``scan_in[47]``, ``scan_out[47]``         clk_reg
=========== ========================================= ============

No chain crosses a clock domain. In the shift mode ``scan_en`` and
``test_mode`` are held at 1 by case analysis and both clocks run at
200 MHz. In functional operation both must be held at 0. Each clock
gate takes ``scan_en`` as its test enable, and all gates are open while
the chains shift.

The scan flip-flop of the kit (SDFH) has only the inverted output QN.
Each flop therefore passes its inverted state to the next one, and a
chain of odd length delivers its input inverted. The length of each chain and
whether it inverts follow from the stitch of the final database, and
``make scan-shift`` prints both (``build/flow/scan_shift_base.log``).

7 Timing views
==============

``make views`` runs ``scripts/views.tcl`` on the final database
(``build/flow/results/asap7/amvr/base/6_final.odb``) and writes the files
in the table into ``build/views/``.

==================== ========================================================
File                 Content
==================== ========================================================
amvr.lef             abstract with the outline, the signal and feed-point
                     pins, and M1 to M7 blocked
amvr_slow.lib        timing model at the slow corner
amvr_typical.lib     timing model at the typical corner
amvr_fast.lib        timing model at the fast corner
amvr.v               netlist, without tap, fill and decap cells
amvr.sdc             functional constraints as read on the final database at
                     the slow corner
amvr.spef            extracted parasitics of the final database
amvr.gds             layout, in which the bank cells are empty because the
                     kit's bank has no layout
==================== ========================================================

The table gives the corners of the models. Each uses the kit's NLDM
Liberty of the three threshold flavours at its corner.

=========== ============ ==================
Model       Kit corner   Conditions
=========== ============ ==================
slow        SS           0.63 V, 100 C
typical     TT           0.70 V, 25 C
fast        FF           0.77 V, 0 C
=========== ============ ==================

The bank (``fakeram_256x64``) has a typical view only, which every corner
uses. Every figure for the banks at SS and FF is therefore an estimate,
and the constraints derate the banks by 10% instead of 5%. No arc of the
models passes through a bank, because every input is registered at the
port and every output comes from a flip-flop.

Each model is written in a separate OpenROAD session with only its
corner loaded. With several corners loaded, ``write_timing_model`` gives
each view the clock to output of the slow corner, and the fast view would
then hide hold misses at the top.

The models are written from the functional SDC, on the extracted
parasitics and with propagated clocks. The clock ports are read without
the driving cell of the SDC, because ``write_timing_model`` counts its
delay into all arcs. Each arc therefore starts at the clock pin, where the
tree of the chip drives it. The data inputs keep the
``BUFx2_ASAP7_75t_R`` of the SDC, and their setup and hold arcs include
the delay of that buffer into the net of the pin. The arcs carry no
on-chip variation, since ``write_timing_model`` leaves the derates of the
SDC out, and the derates of the chip apply to them as to any cell.
``scan_en`` and ``test_mode`` have no arcs, because the functional SDC
holds them at 0. The models cover the functional mode only. The slack of
the block in each mode and corner is in the sign-off report,
``build/signoff/amvr/report.json``.

8 Port budgets
==============

The functional SDC (``constraints/amvr_func.sdc``) gives every port a
budget on its clock. The delays count from the mean clock arrival at the
registers of the block, not from the clock pin. The SDC takes as
reference pin the register clock pin nearest that mean at each corner
(``at_mean_arrival``). An input delay is the part of the cycle that the
chip uses before the pin, from the edge at the registers, and an output
delay is the part that it needs after the pin, up to the next edge. Each
input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 10 fF.
The table gives the budgets.

======================= ========= ========== ========== ========== ==========
Ports                   Clock     Input max  Input min  Output max Output min
======================= ========= ========== ========== ========== ==========
``desc_``, ``pix_``     clk_core  450 ps     0          400 ps     0
``ref_``                clk_core  500 ps     0          400 ps     0
``res_``                clk_core  500 ps     0          400 ps     0
``scan_*[46:0]``        clk_core  500 ps     0          400 ps     0
``reg_``                clk_reg   1,800 ps   0          1,800 ps   0
``scan_*[47]``          clk_reg   500 ps     0          400 ps     0
``rst_core_n``          clk_core  500 ps     0          --         --
``rst_reg_n``           clk_reg   500 ps     0          --         --
======================= ========= ========== ========== ========== ==========

The specification gives no budget for ``res_ready``, so it takes the
strictest input budget, 500 ps. In the shift mode every port has 2.0 ns
in and out on its own clock (``constraints/amvr_shift.sdc``).
