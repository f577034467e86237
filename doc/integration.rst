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
database into ``build/views/`` (section 7). Each figure below names the
run that measured it, and the figures of the final run are in its views.

The figures below are of run 19, the signed-off layout of release 1.3,
which has the repaired result link (interface specification, section
3.6). Against release 1.2 (run 16) it keeps the ports, the outline, the
pins, the grid, the clocks and the resets; ``res_ready`` is the one input
that is not registered at the port (section 8), and the chains hold
31,443 scan flops.

1 Outline and pins
==================

1.1 Outline
-----------

The block is a 4:1 strip. Its outline was frozen at RTL freeze, and the
design specification gives its corners (section 7). A margin of eight
rows surrounds the core on every side. The ``SIZE`` of
``build/views/amvr.lef`` is that outline. The abstract blocks every layer
from M1 to M7 over the whole outline, so the chip reaches the block only
at its pins and routes nothing over it.

1.2 Signal pins
---------------

The pins follow the data flow. The links from integer search and
reference fetch enter on the north edge, the result link leaves on the
south edge, and the register port, both clocks, the resets and the test
pins are on the west edge. North and south pins are on M5, which crosses
the banks because their obstructions stop at M4. West pins are on M4.
Pins are at least 0.192 um apart. The table gives the pins of each
interface, 473 in all.

=========================== ====== ====== ===== ==============================
Interface                   Edge   Layer  Pins  Region
=========================== ====== ====== ===== ==============================
``pix_``                    north  M5     66    over the west pair of CTU
                                                banks
``ref_``                    north  M5     66    over the four pairs of
                                                reference banks
``desc_``                   north  M5     66    over the east pair of CTU
                                                banks
``res_``                    south  M5     98    between the two
                                                presence-table groups
``reg_``                    west   M4     75    the top 30 um of the west
                                                edge
clocks, resets              west   M4     4     as ``reg_``
``scan_en``, ``test_mode``  west   M4     2     as ``reg_``
``scan_in``, ``scan_out``   west   M4     96    one slice of the edge for
                                                each chain, from above
                                                table A up to the ``reg_``
                                                group
=========================== ====== ====== ===== ==============================

The north interfaces lie from west to east in the order ``pix_``,
``ref_``, ``desc_``, each over the banks that it fills. On the west edge
the scan ports are placed in chain order, chain 0 lowest, and the two
ports of a chain share its slice, level with the band of flops that the
chain holds (section 6). Inside its region the pin placer orders the
pins for the shortest wires, so the bits of a bus are not in index order
and the interfaces of the west group are interleaved. The abstract gives
the box of every pin.

2 Power
=======

2.1 Grid and feed points
------------------------

The grid uses M1 and M2 followpins, vertical straps on M5, horizontal
straps on M6 and vertical straps on M7 (design specification, section 8).
The table gives the straps of the two top layers, which signals share
(``flow/pdn.tcl``). The share is the part of the layer's tracks that the
straps block, counted with the wide-metal spacing, as the final check
measured it in runs 11 and 12 (and runs 09 and 10). The specification allows 25% on each.

====== ========== =========== =========== ================= ========
Layer  Direction  Width (um)  Pitch (um)  Straps            Share
====== ========== =========== =========== ================= ========
M7     vertical   0.544       5.440       VSS, VDD pair     24.8%
M6     horizontal 0.544       5.760       VSS, VDD pair     23.5%
====== ========== =========== =========== ================= ========

The two straps of a pair are 0.096 um apart, and on M7 the VSS strap
lies west of the VDD strap. Each M7 strap runs from the south edge to the
north edge, and both of its ends are pins of its net on M7, as wide as
the strap. These pins are the feed points, one VSS and one VDD pin every
5.44 um on each of the two edges (206 of each net in run 07). They are
the ``VDD`` and ``VSS`` pins of ``build/views/amvr.lef``, and ``make
views`` checks that the abstract holds every one of them, on M7 only.

The chip grid must meet all feed points on M7, at both ends of each
strap and for both rails. The drop of the block is computed with each
strap fed at both ends. Under a uniform load a strap fed at one end only
drops about four times as much.

2.2 Current and drop
--------------------

The table gives the load at the workload, as the sign-off command
measured it on run 19 at the typical corner (0.70 V). Each bank counts
with the power of its typical model plus 3 mW, as the specification
sets, so the bank share is an estimate.

================================ ==========================================
Quantity                         Run 19
================================ ==========================================
power, cells and banks           166.5 mW
of which the 20 banks            116.6 mW (56.6 mW from the model, 60 mW
                                 added)
current in each rail             238 mA
current per feed point, mean     1.16 mA (206 feed points of each net)
static drop, VDD                 2.35% (16.5 mV)
static drop, VSS                 2.12% (14.9 mV)
================================ ==========================================

The current is not spread evenly over the feed points, and no figure per
point is reported. The drop holds with every feed point at the supply.
In the chip the drop of the chip grid up to the feed points adds to that
of the block, so the specification's 3% per rail must be shared between
the two levels. At run 19's figures the block takes 2.35% of it on VDD,
which leaves 0.65% (4.5 mV) for the chip grid. ``build/views/ir/ir.rpt``
gives the worst and average drop of the final run at its workload power,
and ``build/views/ir/drop_map_VDD.csv`` and ``drop_map_VSS.csv`` give the
worst drop in each 5.44 um tile. The report feeds each net over the
last 0.544 um of each M7 strap at its pin (0a5c9d8). With the 32 nm deep
pins themselves as sources it had read 12.53% on VDD with a load line of
110.9 mW on run 10's final database, where the sign-off command read
2.34% at 167.4 mW; with the square feed the report reads 2.33% on VDD and
2.07% on VSS at 167.4 mW on that database (the load line now counts the
banks' own model power, 56.6 mW, beside the 3 mW each).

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

The flow settings (``flow/config.mk``) set the routing layers, M2 to M7
for signals and M4 to M7 for clocks. The kit's own default top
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
(design specification, section 2.3). Either clock may run slower than
its nominal frequency, provided that ``clk_core`` stays faster than
``clk_reg``. The table gives the periods of the two timed modes.

=========== ========== ========== ============================================
Clock       func       shift      Domain
=========== ========== ========== ============================================
clk_core    1.000 ns   5.000 ns   datapath, banks, links, decision
clk_reg     4.000 ns   5.000 ns   register port and its side of the crossings
=========== ========== ========== ============================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Each
clock pin drives a clock tree inside the block. The table gives the
insertion delay that has been measured, as the mean arrival of the
rising edge at the registers.

=========== ======= ============ ==============================================
Clock       Corner  Insertion    Measured
=========== ======= ============ ==============================================
clk_core    SS      701.1 ps     run 19, sign-off, extracted parasitics
clk_core    TT      525.8 ps     run 19, sign-off, extracted parasitics
clk_core    FF      426.6 ps     run 19, sign-off, extracted parasitics
clk_reg     SS      228.6 ps     run 19, sign-off, extracted parasitics
clk_reg     TT      164.5 ps     run 19, sign-off, extracted parasitics
clk_reg     FF      128.6 ps     run 19, sign-off, extracted parasitics
=========== ======= ============ ==============================================

On run 19 the registers of ``clk_core`` are clocked from 602.6 to
824.7 ps at SS and the banks from 596.2 to 782.2 ps (hand-off timing
report, func, SS); ``clk_reg``'s registers from 204.0 to 257.0 ps. The
routed repair delayed one early port register of the result link and
split two clock leaves; the mend stage gave 11 early port registers of
the result link 18 delay buffers, gave ``u_hash.read_issued[0]`` a twin
of its leaf buffer of its own, and split a port-register leaf of
``u_pix_link`` and two leaves of the result link's gated totals clock;
the trim moved the two clock buffers above ``u_pix_link``'s latest port
registers to SLVT. The insertion delays of the final run at
SS, TT and FF come from its views. Each report
``build/views/timing/MODE_CORNER.rpt`` gives, for each clock, the mean
arrival at the registers, the earliest and latest arrival at the
registers and at the banks, the worst clock-pin slew, and the port
registers against the mean. The timing models give the same tree as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock
pins, and the load of each clock pin as its capacitance. Their setup,
hold and clock-to-output arcs start at the clock pins and include the
tree, so the chip times the block by them with no latency of its own for
the block.

The sign-off command requires every register on a port path to be
clocked within 5% of the period from its clock's mean arrival (50 ps for
``clk_core``) at every corner, and every clock pin to have at most 60 ps
of slew at the typical corner. On run 19 both hold at every corner
(``clocks`` passes): the 365 port registers of ``clk_core`` are within
38.3 ps of the mean at SS (40.9 ps at TT, 42.3 ps at FF, each at
``u_hash.read_issued[0]``), those of ``clk_reg`` within 7.6 ps, and
clock-pin slew is 57.0 ps at TT at worst (``u_res_link.slice_totals[78]``).
On run 11 the
``u_ref_link`` port registers were clocked up to 70.4 ps after the mean;
the trim sped up their branch (33.3 ps after it at SS on run 12), and
the setup of their inputs (``ref_data[55]`` missed by 3.8 ps on run 11)
is met. The port budgets count from the mean arrival, so each port
register may differ from it by up to the 50 ps limit.

Each of the 20 banks has its clock pin fed by a separate buffer on the
``clk_core`` tree, chosen so that the banks' clock arrives about 40 ps
before the mean arrival at the registers at the slow corner (run 07: 26
to 51 ps before it). The early edge covers most of the banks' 50 ps input
hold. It is part of the tree inside the block and needs nothing from the
chip.

5 Resets
========

Each domain has an active-low reset pin. Both pins are asynchronous. The
chip may assert and release them at any time, because each is sampled
by three flip-flops of its domain's clock before it resets any logic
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

The functional SDC times each reset pin only to the first flop of its
synchronizer. The path must end within 1,000 ps of the mean clock
arrival at its domain's registers, and the 500 ps input delay leaves
500 ps of it to the wire inside the block. The pins have no hold
check. In the timing models each reset pin therefore has a setup arc and
no hold arc. With ``test_mode`` high the reset pins reset the logic
directly, so that capture can control them. That path is timed in no
mode, and the shift mode holds both pins inactive by case analysis.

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

No chain crosses a clock domain or ends on the first stage of a
synchronizer. The ``clk_core`` flops are cut by height into one band for
each chain, level with the chain's ports on the west edge (section 1.2),
and each chain is ordered inside its band by clock leaf once the tree
exists, cut from whole clock leaves. The scan flip-flop of the kit (SDFH) has only
the inverted output QN. Each flop therefore passes its inverted state to
the next one, and a chain of odd length delivers its input inverted. In
run 19 the chains hold 31,443 scan flops, 398 to 669 a chain, and the
scan shift simulation of its final netlist shifts a 733-bit pattern
through all 48 at 5.0 ns. The length of each chain and whether it
inverts follow from the stitch of the final database, and ``make
scan-shift`` prints both (``build/flow/scan_shift_base.log``).

The table gives the pin levels in each state.

============ =========== ============= ============== ==============
State        ``scan_en`` ``test_mode`` ``rst_core_n`` ``rst_reg_n``
============ =========== ============= ============== ==============
functional   0           0             from the chip  from the chip
shift        1           1             1              1
capture      0           1             from the       from the
                                       tester         tester
============ =========== ============= ============== ==============

Each clock gate takes ``scan_en`` as its test enable, so every gate is
open while the chains shift. In shift both clocks run at 200 MHz, and each
chain shifts on the rising edge of its own clock. Against the mean clock
arrival at the registers (section 8), the shift SDC lets ``scan_in``
change from 0 to 2.0 ns after an edge, and ``scan_out`` is valid from
3.0 ns after an edge until the next one (``constraints/amvr_shift.sdc``).
The scan shift simulation changes ``scan_in`` and samples ``scan_out`` on
the falling edge. The two timed modes hold ``scan_en`` and ``test_mode``
constant, so a change of either pin is timed in no mode. The tester
changes them only while both clocks are stopped and lets ``scan_en``
settle across the block before the next edge. Capture is not a timed mode of its own. Its
register paths are the functional ones, which ``func`` times at 1.0 GHz,
and its reset paths are the untimed ones of section 5.

7 Timing views
==============

``make views`` runs ``scripts/views.tcl`` and ``scripts/ir.tcl`` on the
final database (``build/flow/results/asap7/amvr/base/6_final.odb``) and
writes the files in the table into ``build/views/``. It is the last step
of ``make signoff``, because the IR report takes the power of every
instance from the sign-off run's power check on the same database
(``build/signoff/amvr/power/instances.tsv``). Every step fails on a
missing input or an empty report section, and the last one fails if a
file of the table is missing.

============================ ==================================================
File                         Content
============================ ==================================================
amvr.lef                     abstract with the outline, the signal pins, the
                             feed points, and M1 to M7 blocked
amvr.gds                     layout, in which the bank cells are empty because
                             the kit's bank has no layout
amvr.v                       netlist, without tap, fill and decap cells
amvr.spef                    parasitics of the final database, extracted
                             with the kit's rules as sign-off extracts them
amvr_CORNER.lib              timing model of the ``func`` mode at the
                             ``slow``, ``typical`` or ``fast`` corner
amvr_MODE.sdc                the SDC of ``func`` or ``shift``, as the sign-off
                             run reads it
timing/MODE_CORNER.rpt       setup and hold summary, worst path of each clock
                             and of each port group, port budgets and clock
                             tree figures, for ``func`` and ``shift`` at
                             ``slow``, ``typical`` and ``fast``
timing/MODE_CORNER.sdc       the constraints of that mode as read at that
                             corner, written back
ir/ir.rpt                    worst and average static drop on VDD and VSS at
                             the workload's power
ir/drop_map_NET.csv          worst drop on VDD or VSS in each 5.44 um tile,
                             north row first
ir/voltage_NET.csv           voltage at every instance supply pin
summary.rpt                  worst setup and hold slack of each mode and
                             corner, and the drop of each rail
============================ ==================================================

The table gives the corners. Each model and report uses the kit's NLDM
Liberty of the three threshold flavours at its corner. The kit's
extraction rules hold one corner, so one SPEF serves all three, as in
sign-off. The views' SPEF is extracted from the final database with the
kit's own rules and the cut resistances of the kit's RC set-up script
(``flow/trim_extract.tcl``, run by ``make views-timing``), so the views
and the sign-off run time the same parasitics. The sequential libraries
are read from a run-time copy without the condition (ENA or SE) on the
clock gates' CLK to GCLK arcs, as the sign-off run reads them: OpenSTA
reads a gate whose SE is held at 1 as passing no rising edge, so in
``shift``, where ``scan_en`` and ``test_mode`` are held at 1, the
registers behind the gates went untimed, and the mean clock arrival of
the port budgets, taken without them, named another reference pin than
sign-off's. Up to run 12 the views had neither: on run 12 they read setup
at SS 4.3 ps worse (the flow's reduced extraction rules) and ``shift``
hold at FF 7.4 ps worse (the reference pin) than sign-off. With both, a
test on run 12's final database gave sign-off's figures: ``func`` at SS
+3.7 ps setup and +9.4 ps hold, ``shift`` at FF +4.2 ps hold. On run 19's
final database the views' reports (``build/views/summary.rpt``) give the
sign-off command's worst slacks at every mode and corner to the 0.1 ps
that they print: ``func`` at SS +3.8 ps setup and +14.5 ps hold, at TT
+135.2 and +12.8 ps, at FF +200.3 and +4.1 ps (sign-off: +3.764,
+14.532, +135.241, +12.834, +200.330 and +4.115 ps), and ``shift``
+797.2, +862.8 and +899.6 ps setup at SS, TT and FF (sign-off +797.235,
+862.751 and +899.645 ps).

=========== ============ ==================
Corner      Kit corner   Conditions
=========== ============ ==================
slow        SS           0.63 V, 100 C
typical     TT           0.70 V, 25 C
fast        FF           0.77 V, 0 C
=========== ============ ==================

The models cover the functional mode only. The shift mode is given by its
SDC and its reports. Each model and each report comes from an OpenROAD
session of its own with only its corner loaded. With several corners
loaded, ``write_timing_model`` gives each view the clock to output of the
slow corner, and the fast view would then hide hold misses at the top.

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
holds them at 0. No arc passes through a bank, because every input but
``res_ready`` is registered at the port, ``res_ready`` reaches only the
result link's output register and record buffer, and every output comes
from a flip-flop. The
reports read the SDC as it is, clock drivers included.

The mode SDCs source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so
they need the installed sign-off command. ``timing/MODE_CORNER.sdc`` holds
the same constraints with the reference pins and bounds resolved at that
corner. Its reference pins are clock pins inside the block, so it serves
the flat netlist, not the models.

Two kinds of figure in the views are estimates. The bank
(``fakeram_256x64``) has a typical timing view only, which every corner
uses, so every path through a bank at SS and FF is an estimate, and the
constraints derate the banks by 10% instead of 5%. The IR report counts
the bank model's own power and 3 mW for each bank, the specification's
figure, and the drop rests on that estimate. The power of the cells is
that of the workload run at the typical corner.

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
strictest input budget, 500 ps. ``res_ready`` is the one input that is
not registered at the port: it decides at the edge of a transfer whether
the result link's output register keeps its record or loads the next
one, so its 500 ps leave the rest of the cycle to a few gates, the
output register's clock-gate enable and the record buffer's pointers. On
run 19 its 15 endpoints meet that budget with +18.8 ps of setup slack at
SS (the output register's clock-gate enable, ``u_res_link.u_out_gate.u_icg/ENA``),
+135.2 ps at TT and +200.3 ps at FF, and +19.8 ps of hold slack at FF
(sign-off timing tables, ``build/signoff/amvr/timing/func/CORNER/sta.tsv``). In
the shift mode every port but the
clocks, the resets, ``scan_en`` and ``test_mode`` has 2.0 ns in and out on
its own clock (``constraints/amvr_shift.sdc``). The port budgets section
of each timing report gives the budgets as read, by interface, with the
worst setup and hold slack of each group and the reference pin of each
clock.
