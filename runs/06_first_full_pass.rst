..
   ===========================================================================
   06_first_full_pass.rst  --  first pass through the clock tree and routing
   ===========================================================================

==========================================
Run 06: first pass through tree and routing
==========================================

RTL of da0444f (element-wise array copies for Icarus), flow scripts of
57cf02a and later commits named below, ``make`` at 8 threads (detailed
routing and ECO at 14). The synthesis, floorplan and placement stages
ran with the reset bound written as a constant; the later form (80b0334)
gives the same constraint before the tree, so their results were kept.

Clock tree
==========

The tree builder put the 144 clock gates and the root of the free
registers on one H-tree from the west-end pin and then balanced the
gated subtrees with delay buffers, eleven of them (265 ps) ahead of the
free registers:

::

   cts_post: 351 ungated clk_core nets, registers at 722.8 ps, banks aimed at 682.8 ps
   cts_post: u_hash.g_hash_bank\[6\].u_hash_bank.u_ram     clock  728.4 ps, registers  722.8 ps
   cts_post: u_sched.u_window.g_ref_bank\[0\].u_ref_bank.u_ram clock  672.7 ps, registers  722.8 ps
   worst slack max -497.49
   worst slack min -209.71

The banks came out 0 to 53 ps ahead of the registers' mean (run 05's
record gives the calibration). Before repair, two kinds of miss stood
out, and both come from the tree rather than the logic:

- Clock gate enables. A gate's clock pin sits high in the tree (384 ps
  for ``u_interp.u_bank_gate``) while the enable is launched by registers
  at 825 ps, so 440 ps of the cycle are lost before any logic. The worst,
  the interpolator bank gate, read -497 ps.
- Port registers behind gates. ``u_pix_link.arrived_data`` is clocked
  through ``u_port_gate`` at 903 ps, 180 ps after the mean that the port
  budgets count from, so its inputs missed hold by 217 ps and the port
  register skew limit of the sign-off ``clocks`` check cannot be met.

An unbounded repair ran for over an hour on these without moving the
worst slack. The repair after the tree is therefore bounded (worst tenth
of the setup endpoints, at most 5% more cells for hold):

::

   [INFO RSZ-0046] Found 3468 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8227 hold buffers.
   worst slack max -126.13
   worst slack min 8.52
   tns max -47106.40

Global route
============

Placement's repair saw ``scan_en`` as a constant (the functional SDC
holds it at 0), so it reached global routing as one net of 31,612 pins:

::

   [WARNING GRT-0281] Net scan_en has a large fanout of 31612 terminals.
   [INFO GRT-0102] Start extra iteration 11/30

Five gcells of the interpolator's phase planes still overflowed by one
track at the tenth pass, but the eleventh pass ran for over 15 minutes,
ripping up and rerouting that net. The run was stopped there.
``flow/global_route_pre.tcl`` now runs the flow's ``repair_design`` before
routing, with the flow SDC that leaves ``scan_en`` free, which buffered it
(3,071 buffers in 3 nets).

With ``scan_en`` buffered, the router converged in 12 overflow passes:

::

   [INFO GRT-0096] Final congestion report:
   Total          8351193       2600179           31.14%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1834223 um

Timing with global-route parasitics, read in a session of its own:

::

   worst slack max -261.2
   worst slack min -101.8
   tns max -101461.8

The worst path runs from a phase-plane register of the interpolator
(``g_set[2].g_plane[0].column[0][6]``), an SDFHx1 that drives 42.5 fF
of lane multiplexers with a 566 ps edge, to a lane's slice register.
Scan flops are in the flow's don't-use list so that synthesis never maps
to them, which also keeps the resizer from sizing them up.

Detailed route
==============

The first detailed route (14 threads) brought the markers down in eleven
guide passes and was killed in the twelfth, the first stubborn-tiles
pass, when its memory passed 46 GB on a 47 GB machine:

::

   [INFO DRT-0199]   Number of violations = 88401.
   [INFO DRT-0199]   Number of violations = 1913.
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0195] Start 12th stubborn tiles iteration.
       Completing 50% with 71 violations.
       elapsed time = 00:02:36, memory = 46525.75 (MB).
   Command terminated by signal 9

No database is written before the router ends, so the 49 minutes were
lost. Routing now stops after the eleventh pass
(``DETAILED_ROUTE_END_ITERATION = 11``), and the markers that remain are
a listed miss.

The second detailed route stopped after the eleventh pass (52 minutes,
3,147 s for the stage) with 71 markers left, all in the router's own
check:

::

   [INFO DRT-0199]   Number of violations = 88401.
   [INFO DRT-0199]   Number of violations = 163.
   [INFO DRT-0199]   Number of violations = 71.
   [INFO ANT-0002] Found 0 net violations.

Finishing wrote the final database, netlist, SPEF and GDS in 705 s. The
flow's own drop analysis in the final report, at its default activity,
read a worst drop of 324 mV on VDD (51% of 0.63 V) and 177 mV on average.

Sign-off
========

The sign-off command ran in six groups side by side, each with its own
out folder, on the final database of this run (``make signoff`` runs the
same checks in one command). The decks group (``drc``, ``lvs``) was first
killed by the kernel's out-of-memory handler while the timing and layout
groups held most of the memory, and ran again once they had shrunk: the
kit's DRC deck passes on the GDS (3 of 3 items), and LVS finds the two
shorts below.

========================================= ==============================
Group                                     Result
========================================= ==============================
bench, coverage, mutants, lock            pass
gatesim (synthesized and final netlists)  pass, 24 of 24 runs
equiv, structure, crossings               pass
rtl                                       fail, 6,824 unpaired registers
placement, grid, macros, power, ir        pass
drc                                       pass
lvs                                       fail, 2 supply shorts
slack, electrical, clocks                 fail
parasitics, corners, sdc                  pass
constrained, exceptions                   pass
size, goals                               fail, listed before run 06
========================================= ==============================

The ``clocks`` check fails on port register skew, as the tree stage
foretold, and on the clock-pin slew of a few interpolator registers:

::

   fail port_skew/func/SS/clk_core: 0.10792 ns (at most 0.05), u_pix_link.arrived_data[50]$_DFF_P_/CLK at 0.8041, mean 0.6962; 185 of 353 port registers over
   fail slew/func/TT: 227.72 ps (at most 60), u_sched.u_interp.a_words[191]$_DFF_P_/CLK; 30 of 31467 pins over

The ``routing`` check had not finished when this record was written.

Timing with extracted parasitics, worst slack in each mode and corner
(ns):

====== ====== ========= ========
Mode   Corner Setup     Hold
====== ====== ========= ========
func   SS     -0.2235   -0.0459
func   TT     -0.0075   -0.0675
func   FF     +0.0450   -0.0885
shift  SS     -2.2350   -0.0749
shift  TT     -1.9064   -0.0675
shift  FF     -1.7316   -0.0885
====== ====== ========= ========

The functional setup misses are the interpolator's lane inputs (a phase
plane register driving 42.5 fF from an SDFHx1) and the hash lookup. The
hold misses at FF are the interpolator's bypass shift registers, whose
launch and capture sit on different gated branches. The shift-mode setup
miss is a constraint fault: with ``test_mode`` high the reset pins reach
the other domain's reset synchronizer, an input with a 2.0 ns input
delay, and the 1000 ps crossing bound of the shift SDC then reads
-2.24 ns. It is not a layout path. The shift SDC now gives the two reset
pins a bound of their own into the other domain (1000 ps of wire after
the input delay and the mean arrival); the early sign-off passes with it,
and the layout has not been timed with it yet.

The scan shift simulation passed on the final netlist (48 chains, 725-bit
pattern, all 31,467 scan flops), and the GDS holds no shape on M8, M9,
V7 or V8.

The static drop at the workload's power passes the specification's 3%:
2.52% (17.6 mV) on VDD and 2.46% on VSS at TT (0.7 V), fed at the 206 M7
pin shapes of each net. The flow's own 51% comes from its default
activity, far above the workload's. Sign-off traced two shorts between
the supplies and signal nets, where the router stopped with markers left.
