..
   ===========================================================================
   16_rerun_new_machine.rst  --  run 15's whole run again, release 1.2's run
   ===========================================================================

===================================================================
Run 16: run 15's whole run again from a clean checkout, release 1.2
===================================================================

Run 15's build folder was lost with the machine that held it, before its
sign-off run had ended. Run 16 is the same whole run again: ``make
signoff RECORD=1`` in a fresh clone of a71a087 with an empty build folder
(``NUM_CORES=8``, detailed routing at 14 threads, as in run 15), started
at 21:45 on a machine of the same kind (15 cores, 47 GB). No stage input
differs from run 15's (0722317): the commits since then change records,
the README and a record script only. Nothing was pulled into the clone
during the run.

The flow repeated run 15 exactly
================================

Every stage's log gives the same figures as run 15's:

- detailed routing ended with 9 markers, as in run 15;
- the routed repair made 2,184 cells and 24 swaps, with the same six
  clock delay buffers at port registers, and its routing of every net
  ended with 0 markers (70,704, 11,638, 8,546, 587, 82, 20, 16, 16, 3
  and 0 by iteration);
- the patch split the same port leaf (``clknet_3_5_0_u_ref_link.port_clk``,
  83.7 ps) and the same 87-load net (``net30566``), and its routing of
  every net ended with 0 markers (70,792 and 11,262 at the first two
  iterations, as in run 15);
- the trim made the same moves: the two port-clock buffers to SLVT, 69
  cells faster for setup (71 swaps with the port clocks), 18 swaps for
  hold, and the capture step took the scan link
  ``g_set[0].g_plane[2].column[3][24]`` from -0.80 to +2.40 ps (setup
  3.8 ps, at the trim's reading).

Stage times from ``build/flow/times.txt`` (``scripts/record_tables.py``):

========= ========
Stage     Time (s)
========= ========
platform  1
synth     525
floorplan 111
place     707
resize    203
cts       2,026
grt       1,787
route     3,377
eco       4,272
patch     3,855
trim      1,199
final     730
total     18,793
========= ========

The routed repair and the patch took 25% and 34% longer than in run 15
(3,430 and 2,869 s), with the same markers by iteration, so the router
did the same work; why it ran slower on this machine was not measured.
The stages ran alone, apart from the first sign-off groups beside
synthesis and placement (below). The flow's stages ended at
02:59, 5 h 14 min after the start.

First sign-off steps, stopped
=============================

Beside synthesis and placement, ``signoff run signoff/amvr.toml --only
lock,design,bench,coverage,mutants -j 4`` (an output folder of its own)
ran on the clone's sources: design 14 of 14, bench 16 of 16, coverage 3
of 3 and mutants 2 of 2 passed, and lock was N/A (no lock folder beside
the clone).

When the finishing stage ended, the sign-off step that ``make signoff``
had started was stopped, and the groups that had not ended on run 15
were started on the final database instead, with the groups they read
figures from: ``signoff run signoff/amvr.toml --only
clocks,sdc,constrained,exceptions,routing,power,ir,goals,bench,size,placement,faults,levels
-j 8``, in an output folder of its own, with ``make views-timing``
beside it. The run was stopped about 30 minutes in, before it ended.
By then size (2 of 2, 161,264 of the 330,000 cells), bench (16 of 16)
and placement (4 of 4) had passed; clocks, sdc, constrained,
exceptions, routing, power, ir, goals, faults and levels had not ended,
and neither had ``views-timing`` (10 of its files written). No group
failed. ``slack``, ``drc``, ``lvs`` and ``electrical`` were not run in
these steps; the whole sign-off step below ran every group.

The sign-off step, whole
========================

The build folder was kept. On 28 December, ``make signoff
RECORD=1`` was started again in the same clone (a71a087, no file
changed or pulled) at 03:59. Every stage's inputs were unchanged, so
each stage kept its result (``platform: inputs unchanged`` to ``final:
inputs unchanged`` in its log) and the command ran only the sign-off
step: the sign-off command with ``--record -j 6`` in the background and
the project checks and the views beside it. The sign-off command ended
at 06:07 (2 h 07 min) and ``make signoff`` at 06:16 (2 h 16 min), with
its last line ``make signoff: 8 passed, 0 failed``.

The tool's closing lines::

   figures: bench_block_cycles=51.05 bench_stream_block_cycles=59.25 bench_cycles=26399 synth_cells=1.7289e+05 die_area_um2=81003 core_area_um2=77949 cell_area_um2=28419 wire_length_um=1.352e+06 power_mw=167.16 period_ns=1 setup_slack_ns=0.003797 hold_slack_ns=0.002398 timed_endpoints=1.2932e+05 exceptions=16 excepted_endpoints=1276 max_delays_ns=4.0732
   SIGNOFF PASS amvr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Each group's result, from ``build/signoff/amvr/report.json``
(``scripts/record_tables.py``; time is when the group ended, counted
from the start of the sign-off command):

=========== ====== ============ ========
Group       Result Items passed Time (s)
=========== ====== ============ ========
lock        N/A    0 of 0       0
design      PASS   14 of 14     107
bench       PASS   16 of 16     81
coverage    PASS   3 of 3       183
mutants     PASS   2 of 2       2,600
gatesim     PASS   24 of 24     1,327
size        PASS   2 of 2       61
equiv       PASS   6 of 6       262
rtl         PASS   7 of 7       1,478
structure   PASS   7 of 7       104
crossings   PASS   7 of 7       2,790
frozen      N/A    0 of 0       0
placement   PASS   4 of 4       2,885
macros      PASS   7 of 7       2,886
grid        PASS   7 of 7       2,870
routing     PASS   7 of 7       7,690
antenna     N/A    0 of 0       59
power       PASS   4 of 4       6,120
ir          PASS   2 of 2       7,242
drc         PASS   3 of 3       2,722
lvs         PASS   7 of 7       6,502
corners     PASS   11 of 11     3,255
parasitics  PASS   3 of 3       3,243
slack       PASS   36 of 36     3,254
clocks      PASS   16 of 16     5,964
electrical  PASS   13 of 13     3,235
sdc         PASS   21 of 21     5,964
constrained PASS   19 of 19     5,964
exceptions  PASS   3 of 3       5,962
rebuilt     N/A    0 of 0       0
levels      N/A    0 of 0       0
goals       PASS   3 of 3       0
faults      N/A    0 of 0       0
record      N/A    0 of 0       0
=========== ====== ============ ========

The reasons that the tool gives for N/A: ``lock``, no lock folder beside
the clone, so nothing was compared; ``frozen``, the configuration
freezes nothing; ``antenna``, the kit has no antenna rules;
``rebuilt``, no rebuilt view is listed; ``levels``, no macro is a
hardened block; ``faults``, no fault is listed for the run; ``record``,
the 16 figures were written to ``runs/signoff.csv``, not compared. The
``lock`` comparison was made apart: ``signoff run signoff/amvr.toml
--only lock`` in the project's own checkout passed (2 of 2), and the
release run below compares it again.

Main figures of the groups (sign-off, extracted parasitics):

- ``slack``: setup +3.797 ps at SS (``u_ctu_buffer.read_select_2[0]``
  to ``u_hash.crc[13]``), +156.3 ps at TT, +236.7 ps at FF; hold
  +12.6 ps at SS, +8.5 ps at TT and +2.398 ps at FF (the scan link into
  ``u_sched.u_interp.g_set[0].g_plane[2].column[3][24]``), the same in
  ``shift``, whose setup is +745.8 ps at SS.
- ``clocks``: port-register skew 36.4 ps at SS, 26.5 ps at TT and
  24.6 ps at FF against 50 ps (``clk_core``; ``clk_reg`` 4.5 ps against
  200 ps); clock-pin slew 44.9 ps at TT against 60 ps; mean arrival of
  ``clk_core`` 805.0 ps at SS.
- ``electrical``: no pin over the slew or capacitance limit at any
  corner (worst slew 0.2984 ns at SS against 0.32 ns).
- ``routing``: 0 opens, 0 shorts, 0 rule violations, 1,351,973 um of
  wire, nothing above M7; ``drc``: 258 rules of the deck, 0 violations;
  ``lvs``: 0 shorts, 0 opens of 191,025 nets, every one of the 475
  ports labelled.
- ``ir``: 2.41% (16.8 mV) on VDD and 2.09% (14.7 mV) on VSS at the
  workload's 167.2 mW (``power``: 100% of 663,921 pins annotated).
- ``size``: 161,264 cells, buffers and ties aside (172,893 synthesized
  cells in ``runs/signoff.csv``); ``placement``: die 562.777 by
  143.934 um (81,002.7 um2), cell area 28,418.9 um2; ``goals``: 51.05
  cycles a block, 59.25 a block in the CTU stream, die area 81,003 um2
  (rounded) against at most 81,003.

Project checks, all passed (``make signoff`` steps):

- ``check-final``: outline as frozen, banks, pins by edge, 31,445 scan
  flops in 48 chains of 398 to 668, 144 clock gates, straps M6 23.5%
  and M7 24.8% of the tracks, SLVT 17,581 of 191,466 cells (9.2%);
- ``check-gds-layers``: no shape on M8, M9, V7 or V8;
- ``fourstate``: the 5 control outputs known over 400 ``clk_core``
  cycles after reset;
- ``scan-shift``: ``SCAN_SHIFT PASS: 48 chains, 31445 flops, 732-bit
  pattern intact at 5.0 ns``;
- ``views-timing``, ``views-ir`` and ``views-check`` (26 files).

Hand-off views
==============

Excerpt of ``build/views/summary.rpt`` (``make views``; worst slack with
extracted parasitics, ps)::

   Mode   Corner   Check     Worst slack            TNS    Failing
   func   slow     setup             3.8            0.0          0
   func   slow     hold             12.6            0.0          0
   func   typical  setup           156.3            0.0          0
   func   typical  hold              8.5            0.0          0
   func   fast     setup           236.7            0.0          0
   func   fast     hold              2.4            0.0          0
   shift  slow     setup           745.8            0.0          0
   shift  slow     hold             12.6            0.0          0
   shift  typical  setup           822.5            0.0          0
   shift  typical  hold              8.5            0.0          0
   shift  fast     setup           865.3            0.0          0
   shift  fast     hold              2.4            0.0          0

Port budgets and clocks, from ``build/views/timing/func_slow.rpt``::

   Group                    Ports    Delay max    Delay min  Setup slack   Hold slack
   desc input clk_core         65          450            0        148.1         48.7
   pix input clk_core          65          450            0          9.7         73.9
   ref input clk_core          65          500            0          6.0         97.3
   reg input clk_reg           42         1800            0       1990.5         41.3
   res output clk_core         97          400            0        303.4         89.2
   scan input clk_core         47          500            0         12.1         57.5

   clk_core, period 1000 ps, propagated
     mean arrival at the registers      805.0 ps
     insertion delay, registers         669.8 to 920.0 ps, 31047 pins
     insertion delay, banks             696.5 to 843.6 ps, 20 pins
     latest against the mean            +36.4 ps at u_ref_link.arrived_data[60]$_DFF_P_/CLK

   clk_reg, period 4000 ps, propagated
     mean arrival at the registers      268.2 ps
     insertion delay, registers         236.7 to 295.3 ps, 398 pins

The worst clock-pin slew of the SS report, 66.3 ps at a bank's clock
pin, is at the slow corner; the specification's 60 ps limit, which the
sign-off ``clocks`` group reads, is at the typical corner (44.9 ps).

IR report (``build/views/ir/ir.rpt``, 167.2 mW: cells 50.6 mW, the 20
banks 56.6 mW from their model plus 3 mW each)::

   IR VDD: worst drop 16.79 mV, 2.40% of 0.70 V, average 9.96 mV over 191486 pins
   IR VSS: worst drop 14.38 mV, 2.06% of 0.70 V, average 8.19 mV over 191486 pins

Release run
===========

After the record, ``runs/signoff.csv`` was committed (fc33d30, whose
stage inputs equal a71a087's) and ``signoff run signoff/amvr.toml
--release -j 8`` was run on the same build from the project's checkout,
with an output folder of its own, from 06:11 to 08:39 (2 h 27 min). Its
closing line::

   SIGNOFF PASS amvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group that passed in the record passed again; ``lock`` passed (2
of 2) and ``record`` passed (18 of 18: the figures equal
``runs/signoff.csv``). The figures line is the record's, unchanged.

``runs/signoff.csv`` is this run's ``--record``, unedited.
``runs/floorplan.png`` is drawn from this run's final database by
``make picture``.
