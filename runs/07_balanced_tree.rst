..
   ===========================================================================
   07_balanced_tree.rst  --  whole run with the balanced clock tree
   ===========================================================================

=================================================
Run 07: whole run with the balanced clock tree
=================================================

``make signoff NUM_CORES=8 RECORD=1`` in a fresh clone with an empty
build folder (detailed routing at 14 threads, the sign-off command with
``-j 4``). The run started at 0f30b4d and stopped three times on faults
of new flow code; each fix was committed and the same build folder went
on from the first stage whose inputs had changed, so that every result
comes from the last commit, 77c7aba. Synthesis (8 minutes) and the
floorplan (2 minutes) are from the first start.

New against run 06: synthesis maps the unpacked arrays to flip-flops
before it flattens (c645fc8), the resizer may size the SDFH scan flops
after placement (e832520, bbb70f4), and ``flow/clock_balance.tcl`` evens
out the gated branches after the tree (e832520).

Stops on the way
================

Global placement
----------------

With SDFH sizable from the floorplan on, the timing-driven repair inside
global placement printed its first row and then nothing for 55 minutes:

::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    163493

The table prints a row every 1,000 nets. A stack of the running process
showed the resizer in ``EstimateParasitics::updateParasitics``, building
a Steiner tree (``stt::SteinerTreeBuilder::makeSteinerTree``) and
reducing it (``ReduceToPi::reducePiDfs``, more than 30 levels deep).
Each size change of a scan flop re-estimates every net on the flop, and
``scan_en`` is still one net of 31,604 pins at placement (it is buffered
before global route). ``repair_design`` alone on the same skip-io
placement took 213 s with SDFH sizable and 59 s with it barred. Global
placement now runs with the synthesis don't-use list (SDF* barred), and
SDFH sizing starts at the resize stage (bbb70f4). The stage then took
961 s.

Clock tree, first try
---------------------

::

   Error: cts.tcl, 90 can't read "balance_block": no such variable

The flow sources ``cts_post.tcl`` inside a procedure, so the settings
that ``clock_balance.tcl`` set at its top level were local to it, and the
balancing procedures, which read them as globals, found nothing. The
earlier test on run 06's placement had sourced the file at the top
level. The settings are now global variables (6acb1b8).

Clock tree, second try
----------------------

The balancing, bank buffers and bounded repair ran (21 minutes), and the
last detailed placement failed:

::

   [INFO RSZ-0032] Inserted 5806 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 5 instances:
   [INFO DPL-0035]  hold44404
   [ERROR DPL-0036] Detailed placement failed.

The five are the hold buffers ahead of the port input buffers
``input153`` to ``input159``, which sit in the top two rows at x = 143
to 144 um, where the rows had no free site within the default search. A
failed pass is now followed by one with a 200 um by 100 um search, here
and after the scan enable buffering before global route (77c7aba). In
this run the second pass put the five 25 to 27 um east of their loads
(``hold44404`` at 169.3 um, driving ``input153`` at 144.3 um), read from
the tree stage's database.

Clock tree
==========

The balancing ran two passes. The first delayed the free register tree
and 131 early gates of ``clk_core`` and moved two late gates to earlier
nets of the free tree; the second, delay only, evened out what the
first left:

::

   clock_balance: clk_core free registers at 667.3 ps, group percentile 739.9 ps, 4 buffers ahead of clkbuf_regs_0_clk_core
   clock_balance: clk_core registers at 747.3 ps, 131 gates delayed, 2 moved, 466 buffers
   clock_balance: clk_reg registers at 273.2 ps, 2 gates delayed, 0 moved, 2 buffers
   clock_balance: 3 clock buffers without a load removed
   clock_balance: clk_core registers at 773.4 ps, 64 gates delayed, 0 moved, 68 buffers

The banks, fed from the balanced tree, came out 26 to 51 ps ahead of the
registers' mean of 774.9 ps at SS (target 40 ps):

::

   cts_post: u_ctu_buffer.g_ctu_bank\[0\].u_ctu_bank.u_ram clock  747.0 ps, registers  774.9 ps
   cts_post: u_sched.u_window.g_ref_bank\[6\].u_ref_bank.u_ram clock  723.6 ps, registers  774.9 ps

Before and after the bounded repair, with placement parasitics (ns for
TNS):

============== =========== =========== ============ ============
Run            Setup WNS   Hold WNS    Setup TNS    Hold buffers
============== =========== =========== ============ ============
06, before     -497.5 ps   -209.7 ps   --           --
06, after      -126.1 ps   +8.5 ps     -47.1        8,227
07, before     -458.2 ps   -111.6 ps   -51.1        --
07, after      -65.8 ps    +8.3 ps     -6.7         5,806
============== =========== =========== ============ ============

::

   worst slack max -65.78
   worst slack min 8.27
   tns max -6719.41

Global route
============

The scan enable got 3,085 buffers in 2 nets before routing, and the
router reached no overflow after five extra passes (run 06: twelve), in
16 minutes for the stage:

::

   [INFO GRT-0102] Start extra iteration 5/30
   Total          8350880       2450364           29.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1730470 um

Timing with global-route parasitics and the functional SDC, read in a
session of its own (slow and fast corners loaded):

::

   worst slack max -157.33
   worst slack min -38.69
   tns max -37189.49

Run 06 read -261.2 ps, -101.8 ps and -101.5 ns at the same point. The
worst setup path is still an interpolator lane input
(``u_interp.a_words[234]``), but now with its launch late rather than its
capture early: ``u_region.g_setup[7].row_select`` is clocked at 897.8 ps
and the capture register at 761.3 ps, 136 ps of skew against the path,
which then crosses a BUFx10 driving 107 loads (70.6 fF). The worst hold
paths are on ``clk_reg``, the register port's held values
(``u_regs.g_held[3].value[19]``, -38.7 ps).

Detailed route
==============

Detailed routing (14 threads) ran all twelve passes that
``DETAILED_ROUTE_END_ITERATION = 11`` allows, the stubborn-tiles pass
included, in 66 minutes (4,488 s for the stage):

::

   [INFO DRT-0199]   Number of violations = 78613.
   [INFO DRT-0199]   Number of violations = 20898.
   [INFO DRT-0199]   Number of violations = 19434.
   [INFO DRT-0199]   Number of violations = 1437.
   [INFO DRT-0199]   Number of violations = 222.
   ...
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0195] Start 11th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0267] cpu time = 01:16:50, elapsed time = 00:06:21, memory = 42784.24 (MB), peak = 45151.12 (MB)
   [INFO ANT-0002] Found 0 net violations.

The first three passes were three times slower than run 06's (14 to 16
minutes each) and left far more markers (run 06: 1,913 after the second
pass), most of them M3 shorts (9,443 after the third pass). The
stubborn-tiles pass, which ran out of memory in run 06, peaked at 45.2
GB of the machine's 47 GB and cut the markers from 57 to 27. All 27 are
on M3: 26 spacing markers between VSS and a net of the scan enable tree
that the buffering before global route made, and one short between VDD
and ``_028717_``, a scan chain link in the region buffers. Five of the
26 nets were read in the routed database: each is driven by a large
buffer of that tree (``load_slew46762``, a BUFx12f, drives ``net46713``
to 13 SE pins; ``wire48397`` is a BUFx16f). The cause of the early M3
shorts was not traced.

Finishing and project checks
============================

Finishing wrote the final database, netlist, SPEF and GDS in 899 s. The
project checks on the final results:

::

   info  placed utilization 54.43% (cells 28384 um2 with taps and scan, macros 14045 um2, fill 31331 um2 left out)
   ok    48 scan chains from scan_in to scan_out hold all 31460 scan flops, 406 to 661 each, one clock each
   ok    M6 straps 0.544 um wide take 512 of 2181 tracks, 23.5%
   ok    M7 straps 0.544 um wide take 2163 of 8725 tracks, 24.8%
   ok    SLVT cells 18649 of 187004, 10.0% (at most 28%)
   CHECK-FLOORPLAN PASS
   GDS LAYERS PASS: no shape on M8, M9, V7 or V8
   FOURSTATE PASS: 5 control outputs known over 400 clk_core cycles after reset
   SCAN_SHIFT PASS: 48 chains, 31460 flops, 725-bit pattern intact at 5.0 ns

Sign-off
========

``signoff run signoff/amvr.toml -j 4 --record`` on this run's results.
The first sign-off run was stopped with the session after its ``drc``
group; the second, from ``make signoff NUM_CORES=8 RECORD=1`` in the same
clone at b0ef90a (records and pending rows only changed since 77c7aba, so
every stage kept its result), ran to the end in 5,902 s:

::

   SIGNOFF FAIL amvr (not signed off): 20 passed; failed: record; open: size, rtl, routing, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

========================================= ==============================
Group                                     Result
========================================= ==============================
lock, design, bench, coverage             pass
structure, equiv, crossings, gatesim      pass
placement, grid, macros, power, ir        pass
drc, mutants                              pass
parasitics, corners, sdc                  pass
constrained, exceptions                   pass
rtl                                       open, 8 registers differ
lvs                                       open, 1 supply short
routing                                   open, 27 markers
slack, electrical, clocks                 open
size                                      open, listed before run 06
goals                                     open, block interval 51.05
record                                    fail, pending row to remove
========================================= ==============================

Timing with extracted parasitics, worst slack in each mode and corner
(ns; setup is met where no figure is given):

====== ====== ========= =========
Mode   Corner Setup     Hold
====== ====== ========= =========
func   SS     -0.1290   -0.0224
func   TT     met       -0.0192
func   FF     met       -0.0209
shift  SS     met       -0.0794
shift  TT     met       -0.0625
shift  FF     met       -0.0563
====== ====== ========= =========

::

   fail setup/func/SS: -0.129 ns (at least 0), u_sched.u_region.g_setup[7].row_select$_DFF_P_/QN to u_sched.u_interp.a_words[234]$_DFF_P_/D; 848 of 64514 endpoints miss, by 27.55 ns in all
   fail hold/func/FF: -0.020886 ns (at least 0), scan_in[27] to u_sched.u_interp.g_set[0].g_plane[0].column[7][48]$_DFF_P_/SI; 65 of 64234 endpoints miss, by 0.2774 ns in all
   fail hold/shift/SS: -0.079396 ns (at least 0), rst_core_n to u_core_reset.stage1$_DFF_P_/D; 5 of 64236 endpoints miss, by 0.1475 ns in all

Against run 06 the setup miss fell from -223.5 ps on 1,456 endpoints
(TNS -82.2 ns) to -129 ps on 848 (-27.6 ns), the worst hold in ``func``
from -88.5 to -22.4 ps, and the shift-mode setup miss, a fault of the
shift SDC, is gone. The worst setup path's launch register is clocked at
818.5 ps and its capture register at 684.0 ps, so 134 ps of skew run
against it: the balancing evened out the groups' means, not single
registers. The ``func`` hold misses run from ``scan_in`` pins to the
chains' first SI pins, whose input delay counts from a register on
another gated branch; the ``shift`` ones are led by ``rst_core_n`` into
its synchronizer.

The ``clocks`` check:

::

   fail port_skew/func/SS/clk_core: 0.063862 ns (at most 0.05), u_sched.grant_int_slot[0]$_DFFE_PP_/CLK at 0.668, mean 0.7319; 4 of 353 port registers over
   fail slew/func/TT: 67.816 ps (at most 60), u_sched.u_interp.g_set[2].g_plane[0].column[7][63]$_DFF_P_/CLK; 7 of 31460 pins over

Run 06 read 108 ps (185 of 353 over) and 227.7 ps (30 pins over).
Electrical: 142 pins over the 0.32 ns slew limit at SS (worst
0.4217 ns), against 416 (0.728 ns) in run 06.

The ``rtl`` check now pairs all but 128 of the RTL's registers by name
(run 06: 6,824 unpaired), because synthesis keeps the array names:

::

   fail registers: 8 of 31854 registers' next states differ from the RTL: u_sched.fetch_slot[0], u_sched.fetch_slot[1], u_sched.fetch_slot[2], u_sched.slot_reads_done[0], u_sched.slot_reads_done[1] and 3 more

The netlist holds a ``u_sched.fetch_slot[3]`` that the RTL lacks, which
points at a re-encoding of the scheduler's slot state by synthesis; it
was not traced.

LVS finds one short, VDD to ``_028717_``, at the router's one short
marker. The static drop with the workload's activity is 2.39% (16.7 mV)
on VDD and 2.23% (15.6 mV) on VSS (``ir``, run 06: 2.52% and 2.46%).

The kit's DRC deck passes on the GDS (3 of 3 items, on 171 of the die's
855 windows, which the command draws). The ``routing`` group reads the
router's 27 markers:

::

   fail rules/Metal_Spacing/M3: 26 in .../routing/violations.txt: VSS and net45309 at 33.885 109.644 um, VSS and net45723 at 469.557 82.596 um, VSS and net45758 at 528.345 106.944 um and 23 more
   fail rules/Short/M3: 1 in .../routing/violations.txt: VDD and _028717_ at 246.573 69.930 um

The ``mutants`` group passes (2 of 2 items) with the five survivors of
``tb/survivors.rst`` (26, 90, 95, 98 and 105). ``goals`` holds the block
interval of 51.05 cycles against the locked 36 (``signoff/pending``).
The ``record`` item fails only because the pending row for a missing
record was still in place: the run wrote its 16 figures to
``runs/signoff.csv`` (setup -0.129 ns, hold -0.0794 ns, 173,083
synthesized cells, 1.416 m of wire, 167.2 mW), which is committed as the
command wrote it, and the row is removed.

``make signoff`` went on to the project checks of ``check-final``; that
step and the views were stopped to free memory for the routed-database
repair of run 08, since the same checks had passed on this database in
the first start (above).
