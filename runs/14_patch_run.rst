..
   ===========================================================================
   14_patch_run.rst  --  whole run with the patch stage
   ===========================================================================

=====================================================
Run 14: whole run with the patch stage
=====================================================

``make signoff RECORD=1`` in a fresh clone of bcaa039 with an empty build
folder (``NUM_CORES=8``, detailed routing at 14 threads), started at
08:53. While the stages up to the routed repair ran, the clone took
e970d1e (during the tree), 9f6f666 (global routing) and dc074ee (detailed
routing). These commits change only ``flow/patch.tcl``,
``flow/trim.tcl``, the Makefile's recipes of the patch, trim and
finishing stages, and documents, none of which is an input of a stage up
to the routed repair, so those stages ran as a clean checkout of any of
them runs them. The make that had started at bcaa039 then ran its own
recipe of the trim, which read a database that 9f6f666 had renamed, and
stopped (``Error: trim.tcl, 46 ORD-0007``). ``make signoff RECORD=1`` was
started again in the same build folder at 0fcd640 at 12:06, which kept
every stage up to the routed repair, since their inputs had not changed,
and ran the patch, the trim and the finishing stage.

Since the patch stage had left 2,421 router markers, the record run was
ended once the finishing stage was done, and the sign-off command was
run on the ``slack``, ``electrical`` and ``clocks`` groups only (``signoff
run signoff/amvr.toml --only slack,electrical,clocks -j 6``, its own
output folder), to read the three fixes. No whole sign-off run, no
``--record`` and none of the project checks or views ran on this
database, and ``runs/signoff.csv`` stays release 1.1's.

New against run 13:

1. A patch stage after the routed repair (``flow/patch.tcl``, ahead of the
   trim). Timed on an extraction with the kit's rules, it splits each
   clock leaf with a register clock pin over 60 ps of slew at SS into
   groups of about 8 registers, and each buffer-driven net with a pin
   over 300 ps into groups of about 30 loads. Each group but the one
   nearest the driver gets a twin of the driver at its centre. Only the
   nets whose pins changed are routed again.
2. The trim's hold session tries the capturing flop of an endpoint still
   under the hold margin one threshold voltage slower, and keeps the
   swap only where the endpoint's slack rises, the worst hold does not
   fall and the worst setup stays above the floor.
3. The trim's slew step (5283a09, after run 13) moves the driver of each
   net with a pin over the slew limit one threshold voltage faster.

Trials on run 13's build
========================

The three misses of run 13's sign-off were first traced on its final
database, in OpenROAD sessions that read sign-off's libraries, SPEF and
constraints one corner at a time:

- The hold miss (-0.28 ps at FF, ``b_shifted[159]`` QN straight to
  ``g_set[0].g_plane[2].column[3][24]`` SI) had no slower data-path cell
  left. With the capturing flop in RVT instead of LVT the endpoint read
  +2.93 ps, and the block's worst hold +2.93 ps; in SLVT, -2.85 ps.
- The 18 slew misses at FF sat on ``net30566``: 87 loads behind a
  ``BUFx10_ASAP7_75t_L``, whose route ran 93 um on M2 and M3. The driver's
  own slew was 15 ps and the wire added 109 ps of delay, so the far loads
  saw up to 0.33 ns.
- The clock-pin slew of 76.0 ps at TT (81.6 ps at SS) came from the wire
  of ``clknet_3_5_0_u_ref_link.port_clk``: a ``BUFx8`` with 12 port
  registers over 46 um, 27 ps of slew at its output and 24 ps of wire
  delay to the far registers. The trim's SLVT swaps of that branch did
  not cause it. Sign-off judges clock-pin slew at TT only.

The patch and the new trim were then run on a copy of run 13's build
from the routed repair on (in a folder of its own, beside run 14):

- The trim's capture step swapped that one flop to RVT: worst hold from
  -0.3 to +2.9 ps at the trim's reading, setup +3.2 ps.
- The first patch, run after the trim, split nothing on the port leaf
  (it moved registers farther than half the farthest one from the
  buffer, and the buffer stood apart from all 12), and split ``net30566``
  three times over on a stale reading. Both were fixed by the grouping
  (e970d1e).
- The second patch split the leaf 6 and 6 and the net into three groups
  of 29, and its router stopped with DRT-1231 (no access point) at the SE
  pin of ``g_set[2].g_plane[2].column[6][124]``, a flop that neither stage
  had touched. The same happened without the supply keep-outs, and with
  the patch ahead of the trim. 9f6f666 put the patch ahead of the trim
  all the same, since 331 pins of cells that the trim had swapped kept
  access points of their former masters; dc074ee reads the pins that the
  router names from the stage's log, removes their nets' wires too and
  tries again, up to three times.

No trial reached the finishing stage: the last one was ended by the
kernel's out-of-memory killer beside run 14's router, as its OOM score
asked.

Stages
======

Times from ``build/flow/times.txt`` of this run.

=============== ========== =============================================
Stage           Time (s)   Result
=============== ========== =============================================
platform        0          links and derived files of the kit
synth           425        1_synth.odb
floorplan       72         fixed outline, banks, pins, grid
place           716        scan swap, global placement, stitch
resize          263        repair and legalization
cts             1,962      tree, restitch, setup and hold repair
grt             2,043      global route with the 20 nm keep-outs
route           2,676      detailed routing at 14 threads, 9 markers
eco             3,206      routed repair and routing of all nets, 0 markers
patch           4,250      three stopped routings, then every net again
trim            803        5_route.odb
final           622        fill, final database, SPEF, GDS
=============== ========== =============================================

The tree, global routing and detailed routing ran beside the trials on
run 13's build and took longer than on run 13 (1,474, 1,052 and 2,224 s).
The databases up to the tree have the same MD5 sums as run 13's; the
global route's differs in its bytes but gives the same wire length
(1,668,442 um) and the same slack after its repair.

Routed repair
=============

From ``5_4_eco.log`` (the flow's reduced extraction rules):

::

   eco: 2182 cells new, resized or moved, 33 swapped in place; 4270 nets to route again, 1 of them from the router's markers
   eco: after repair           worst slack max -5.8, min -9.3, tns max -42.3
   eco: after repair, slew violations 17, capacitance violations 0

Its router ended with 0 markers (``5_4_eco_drc.rpt``). Run 13's repair
made 2,184 cells and 24 swaps, so the two runs part here.

Patch
=====

From ``5_4_patch.log`` (the kit's extraction rules):

::

   patch: before               worst slack max -3.2, min -11.7, tns max -4.2
   patch: before, slew violations 3, capacitance violations 0
   patch: clock net clknet_3_5_0_u_ref_link.port_clk, 83.4 ps at u_ref_link.arrived_data[20]$_DFF_P_/CLK, 12 loads: 6 stay with clkbuf_3_5_0_u_ref_link.port_clk (BUFx8_ASAP7_75t_L), 6 moved to patch_split_1 (6)
   patch: net net29883, pin _264450_/B over 300.0 ps, 118 loads: 28 stay with place29884 (BUFx24_ASAP7_75t_L), 90 moved to patch_split_2 (30), patch_split_3 (30), patch_split_4 (30)
   patch: net _006839_, pin u_sched.u_interp.a_words[47]$_DFF_P_/SI over 300.0 ps, has no buffer or inverter driver; left as it is
   patch: 8 nets to route again

The same port leaf as on run 13 was over the limit, and this run's slew
misses sat on another net of the same kind (118 loads behind a
``BUFx24``). The router stopped three times with DRT-1231, each time at a
pin of a flop that the patch had not touched:

::

   [ERROR DRT-1231] Pin u_sched.u_region.g_buffer\[1\].g_row\[8\].frac_row\[9\]\[4\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_sched.u_interp.g_set\[2\].g_plane\[2\].column\[6\]\[124\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_sched.u_region.g_buffer\[0\].g_row\[13\].frac_row\[13\]\[5\]$_DFF_P_/SI does not have access point
   patch: every signal net is routed again
   patch: wires of 190963 signal nets removed

The second pin is the one of the trials on run 13's build. Each attempt
took about ten minutes, and the stage then routed every signal net again
along the kept guides, in the same session, as the routed repair does in
its own. That routing did not converge:

::

   [INFO DRT-0199]   Number of violations = 73781.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 2986.      (3rd)
   [INFO DRT-0199]   Number of violations = 2421.      (9th to 11th)

The stage wrote its database with 2,421 markers (``5_4_patch_drc.rpt``,
mostly metal spacing against VDD and VSS on M2), where the routed
repair's routing of every net, on the same guides a session earlier, had
ended with none. The three stopped attempts ran in the same session
before it, and the router may change the guides that it is given, so
the stopped attempts are the likely cause; it was not tested. ee83572,
after the run, drops the patch when the changed nets cannot be routed
clean, and passes the routed repair's database on unchanged.

The trim
========

From ``5_5_trim.log`` and ``5_5_trim_hold.log`` (the kit's extraction
rules, on the patched database with its markers):

::

   trim: 6 port registers late, latest u_ref_link.arrived_data[60]$_DFF_P_/CLK at 853.2 ps (mean 805.7 ps): clkbuf_3_5_0_u_ref_link.port_clk to SLVT, now 846.6 ps
   trim: setup round 0, 10 endpoints under the margin, 101 cells faster, 0 undone for hold; setup 6.6 ps, hold -10.8 ps
   trim: hold round 0, 7 endpoints under the margin, 14 cells slower, 0 undone for setup; setup 6.6 ps, hold -0.3 ps
   trim: capturing flop u_sched.u_interp.g_set\[0\].g_plane\[2\].column\[3\]\[24\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R: endpoint -0.27 to 2.98 ps, worst hold -0.3 to 3.0 ps, setup 6.6 ps; kept
   trim: after hold, slew violations 0, capacitance violations 0

The scan link of run 13's hold miss came back at -0.27 ps after the hold
round, and the capture step took it to +2.98 ps, as in the trial. With
the patch's splits no pin was over the slew limit at either corner.
These are the trim's readings on a database whose routing is not clean;
no sign-off reading confirms them.

Sign-off of the three groups
============================

From the run's log and its reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``, worst of each, in ns):

::

   PASS  electrical   13 of 13 items passed, 1485 s
   PASS  slack        36 of 36 items passed, 1487 s

The ``clocks`` group had not ended 45 minutes after the other two (it
took 81 minutes in run 13's whole run) when the session's time ran out,
and the run was stopped, so it gives no verdict. A diagnostic OpenROAD
session on the same files (the run's ``final.odb`` and ``TT.spef``, the
typical libraries and ``amvr_func.sdc``, as the run's TT timing session
reads them) read the worst register clock-pin slew at TT as 45.7 ps
(``u_sched.u_interp.lane_pred[0]``), and 42.8 ps at worst at
``u_ref_link``'s port registers, whose leaf the patch had split (run 13:
75.987 ps). That reading is not sign-off's.

====== ====== ============ ============
Mode   Corner Setup        Hold
====== ====== ============ ============
func   SS     +0.0069      +0.0105
func   TT     +0.1565      +0.0078
func   FF     +0.2350      +0.0030
shift  SS     +0.7448      +0.0105
shift  TT     +0.8225      +0.0078
shift  FF     +0.8653      +0.0030
====== ====== ============ ============

No pin is over the slew limit at any corner (worst ``_260745_/A2`` at
0.299 ns at FF). These figures are of a database whose routing has 2,421
markers, so they show the fixes at work, not a result that can be
handed on.

Against run 13
==============

=============================== ============== ==============
Figure (sign-off)               Run 13         Run 14
=============================== ============== ==============
Setup at SS (ps)                +4.1           +6.9
Hold, worst corner (ps)         -0.275 (FF, 1) +3.0 (FF)
Slew over the limit (pins, FF)  18             0
Clock-pin slew at TT (ps)       75.987         45.7 (not sign-off)
Router markers                  0              2,421 (patch)
Verdict                         SIGNOFF FAIL   not run in full
=============================== ============== ==============

Noticed
=======

- The patch's incremental routing does not work on this design as it
  stands: the router stops at scan pins of flops far from the changes,
  one pin at a time, and the stage falls back to routing every net
  again, which changes every wire that the patch's readings were taken
  on. A patch whose edits stand still in routing needs the router's
  access points of those pins first (the route stage's pin access, or
  a check of each SE and SI pin before routing), which was not tried.
- The routed repair's slew repair still times its new nets without wire
  (EST-0027), and its full routing gives each run other long nets on M2
  and M3. The patch measures after that routing, but its own fallback
  routes everything again.
