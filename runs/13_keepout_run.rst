..
   ===========================================================================
   13_keepout_run.rst  --  whole run with the grown M3 keep-outs
   ===========================================================================

=====================================================
Run 13: whole run with the grown M3 keep-outs
=====================================================

``make signoff RECORD=1`` in a fresh clone of d3635a6 with an empty build
folder (``NUM_CORES=8``, detailed routing at 14 threads,
``signoff run -j 6``), started at 01:57. Every stage up to the routed
repair ran at d3635a6; during placement the clone took 7770169 (the
views' reading of the sequential libraries, no input of a stage). The
trim stage failed on its first three starts (see The trim); each fix was
committed, the clone was moved forward to it, and ``make signoff
RECORD=1`` was started again in the same build folder, which kept every
stage up to the routed repair, since their inputs had not changed. The
trim, the finishing stage, the project checks, the hand-off views and the
sign-off command ran at 3994cdd. Before the sign-off command began, the
clone's ``signoff/pending`` was replaced by the one committed with this
record (the routing row removed, a slack row added, see Sign-off).

c98c050, after the run, changes only how the trim's hold session groups
its readings. Run on this build's ``5_5_trim_setup.odb`` in a folder of
its own, it made the same 16 swaps and wrote a ``5_route.odb`` with the
same MD5 sum as the run's (``ece6af264343c115ac0244781169bfb5``), so a
clean checkout of c98c050 rebuilds this run's database. 5283a09 then
added a slew step to the trim (see After the run), so later commits
rebuild this run up to the trim's hold session and differ after it. A
whole run from an empty build folder at one commit was not made.

New against run 12:

1. The M3 keep-out over each supply via landing grows the landing by
   20 nm (the M3 spacing of 18 nm and a margin) instead of 12 nm
   (d3635a6).
2. The hand-off views time on an extraction of the final database with
   the kit's rules (d3635a6), and read the sequential libraries without
   the clock gates' arc condition, as sign-off does (7770169).
3. The trim checks the block's worst setup after its hold swaps, fails
   when its hold phase loses setup, runs as two sessions (setup, then
   hold on the setup session's database read afresh), and starts every
   reading after a swap from a full update of the timer (083abe0,
   31d8cc2, 3994cdd).

Stages
======

Times from ``build/flow/times.txt`` of this run.

=============== ========== =============================================
Stage           Time (s)   Result
=============== ========== =============================================
platform        0          links and derived files of the kit
synth           432        1_synth.odb
floorplan       86         fixed outline, banks, pins, grid
place           731        scan swap, global placement, stitch
resize          233        repair and legalization
cts             1,474      tree, restitch, setup and hold repair
grt             1,052      global route with the 20 nm keep-outs
route           2,224      detailed routing at 14 threads, 9 markers
eco             2,827      routed repair and routing of all nets, 0 markers
trim            296        first start, written with a false reading
trim            1,463      fourth start, at 3994cdd
final           675        fill, final database, SPEF, GDS
=============== ========== =============================================

The second and third starts of the trim stopped with an error and wrote
no time. From the empty build folder to the final GDS, the stages that
the result comes from took 11,397 s (3 h 10 min).

Global routing
==============

No overflow on any layer; 1,668,442 um of wire (run 11: 1,668,387). The
grown keep-outs took 8 of 1,690,575 M3 resources. After the stage's
repair the flow read setup -32.8 ps and hold -23.2 ps (run 11: -23.2 and
-29.4 ps); hold is repaired after the tree and in the routed repair.

Detailed routing
================

The route stage's router ended with 9 markers, all on one net, net46875,
at 206.68, 46.46 um: one M3 spacing marker against VSS, two shorts with
the M3 keep-out and six recheck markers. The net is the scan enable of
``u_sched.u_region.g_buffer[1].g_row[7].frac_row[4][4]``, an
``SDFHx1_ASAP7_75t_L`` at R0 whose SE pin has an M2 bar 36 to 54 nm above
the cell's VSS rail, from one end of the cell to the other. The router's
pin access, run alone on the global route's database with the keep-outs
in place (``pin_access``, 664 s), gives that pin a single access point,
at 1.215 um from the cell's left edge, on M1 with a via up. Placed at
205.47 um, the access point lies at x = 206.685 um, under the VSS via
landing of the M2 to M5 stack at 206.648 to 207.040 um (M3, 46.423 to
46.457 um), so the V2's M3 enclosure at 46.471 um lies inside the
keep-out and 14 nm from the landing. The router checks pin access once
for each class of identical placements, and the class's access point is
taken whatever the keep-out. Growing the keep-out therefore cannot move
that via; a cell whose only access point lies under a landing needs
another place or orientation.

The routed repair then removed every signal wire and routed all nets
again along the kept guides, with the keep-outs. Its router ended with
0 markers (``5_4_eco_drc.rpt``).

Routed repair
=============

From ``5_4_eco.log`` (the flow's reduced extraction rules):

::

   eco: routed                 worst slack max -37.2, min -31.2, tns max -163.4
   eco: 6 clock delay buffers at port registers
   eco: 2184 cells new, resized or moved, 24 swapped in place; 4272 nets to route again, 1 of them from the router's markers
   eco: wires of 186615 signal nets removed; detailed routing along the guides
   eco: after repair           worst slack max -6.3, min -8.7, tns max -13.3
   eco: after repair, slew violations 21, capacitance violations 0

The hold repair inserted 1,676 hold buffers. Run 11's repair began at
-21.3 ps of setup and ended at -9.6 and +1.7 ps.

The trim
========

First start (the trim of d3635a6). The port clocks and the setup round
behaved as on run 12: three clock cells above ``u_ref_link``'s port
registers to SLVT (latest register from 864.1 to 839.8 ps, mean
804.7 ps), then 115 cells one threshold voltage faster, setup +3.2 ps.
The hold round slowed 16 cells, after which the session read setup at
-767.9 ps (TNS -61,444 ps). The stage had no check of that reading and
wrote its database; the run was stopped in the finishing stage.

Second start (083abe0, a check of the block's worst setup after each
hold swap, and a stage error if the hold phase loses setup). The check
undid four swaps, reading -767.9 and then -1,433.7 ps, and undoing did
not bring the reading back; the stage stopped with ``trim: the hold
phase took setup from 3.2 to -1433.7 ps``. The stage's check was so
seen to fail on a bad state.

Third start (31d8cc2, the trim as two sessions, the hold session on the
setup session's database read afresh). The fresh reading was +3.2 ps
setup and -10.6 ps hold; the hold session met -767.9 ps at the same swap
(``frac_row[4][2]`` of ``g_buffer[1].g_row[3]``, LVT to RVT) and stopped
with the same error.

A diagnostic session repeated the hold session up to that swap, read
-767.9 ps, then ran a full update of the timer
(``sta::find_timing_cmd 1``) and read +3.18 ps. The incremental update
after the swaps was wrong, not the database.

Fourth start (3994cdd, a full update before every reading after a
swap). From ``5_5_trim.log`` and ``5_5_trim_hold.log``:

::

   trim: setup round 0, 11 endpoints under the margin, 115 cells faster, 0 undone for hold; setup 3.2 ps, hold -10.6 ps
   trim: 118 cells touched in 118 swaps; by threshold voltage: {L to SL} 17 {R to SL} 1 {R to L} 100
   trim: 118 cells swapped by the setup session are left alone
   trim: after hold
   worst slack max 3.2
   worst slack min -0.3
   trim: 16 cells touched in 16 swaps; by threshold voltage: {L to R} 12 {SL to L} 4

The remaining hold miss is one scan link, ending at
``u_sched.u_interp.g_set[0].g_plane[2].column[3][24]`` SI (-0.3 ps); the
next endpoints have +4.5 ps and more. The hold session took 18 minutes,
since every one of its swaps was read after a full update (about half a
minute each); c98c050 reads once a round and gives the same database.

A fresh OpenROAD session on the trimmed database (the trim's extraction,
both flow corners, the flow constraints read after the database) read
setup +3.2 ps and hold -0.3 ps, the trim's own figures, with the same
worst endpoints (``u_ref_link.arrived_data[55]`` for setup). Its port
budgets count from ``u_sched.g_engine[2].u_satd.even_hold[1][9]`` for
``clk_core`` and ``u_regs.snapshot[158]`` for ``clk_reg``. A session that
reads the constraints the flow wrote at global routing (``5_1_grt.sdc``)
instead reads setup -6.0 ps on three of ``u_ref_link``'s port registers,
since those constraints name the reference registers chosen at global
routing.

Sign-off
========

``signoff run signoff/amvr.toml -j 6 --record``, started by ``make
signoff`` at 05:38 with the pending list of this record (slack row only;
the routing row removed, since the routed repair's router ended with no
marker). Its last line, after 1 h 52 min:

::

   SIGNOFF FAIL amvr (not signed off): 24 passed; failed: clocks, electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked files beside
it, and ``record`` wrote its 16 figures (``runs/13_signoff.csv``).

Each group that ended:

=========== ====== ======================================================
Group       Result What it found
=========== ====== ======================================================
size        pass   161,264 synthesized cells of the 330,000 planned
design      pass   14 of 14 items
structure   pass   7 of 7
bench       pass   16 of 16
coverage    pass   3 of 3
equiv       pass   6 of 6
placement   pass   4 of 4
gatesim     pass   24 of 24
mutants     pass   2 of 2
crossings   pass   7 of 7
rtl         pass   7 of 7; 120 of 96,529 compare points rest on 20,000
                   random cycles
electrical  fail   11 of 13: slew at FF, in func and shift, 18 pins over
                   0.32 ns, worst ``_287273_/B`` at 0.3288 ns, all on
                   net30566, the 88 loads of ``place30567``
                   (``BUFx10_ASAP7_75t_L``)
parasitics  pass   3 of 3
slack       open   34 of 36: hold at FF in func and shift -0.275 ps,
                   ``u_sched.u_interp.b_shifted[159]`` QN straight to
                   ``g_set[0].g_plane[2].column[3][24]`` SI, 1 endpoint
corners     pass   11 of 11
lvs         pass   7 of 7
drc         pass   3 of 3
exceptions  pass   3 of 3
constrained pass   19 of 19
clocks      fail   14 of 16: clock-pin slew at TT 75.987 ps (at most 60),
                   in func and shift, at 12 of ``u_ref_link``'s port
                   registers, worst ``arrived_data[28]``
sdc         pass   21 of 21
grid        pass   7 of 7
macros      pass   7 of 7
power       pass   4 of 4
ir          pass   2 of 2, VDD and VSS fed at their 206 M7 pin shapes
routing     pass   7 of 7, no router marker, no short, no open
goals       pass   3 of 3, the outline among them
=========== ====== ======================================================

Worst slack with extracted parasitics, from the sign-off run's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), in ns:

====== ====== ============ ============
Mode   Corner Setup        Hold
====== ====== ============ ============
func   SS     +0.0041      +0.0124
func   TT     +0.1565      +0.0086
func   FF     +0.2351      -0.0003
shift  SS     +0.7401      +0.0124
shift  TT     +0.8194      +0.0086
shift  FF     +0.8628      -0.0003
====== ====== ============ ============

The hand-off views, built beside the sign-off run at 3994cdd with the
kit's extraction rules and the sequential libraries read as sign-off
reads them, read the same figures to the 0.1 ps (ps):

====== ======== ========= ========= ========= =========
Mode   Corner   Setup     Failing   Hold      Failing
====== ======== ========= ========= ========= =========
func   SS       +4.1      0         +12.4     0
func   TT       +156.5    0         +8.6      0
func   FF       +235.1    0         -0.3      1
shift  SS       +740.1    0         +12.4     0
shift  TT       +819.4    0         +8.6      0
shift  FF       +862.8    0         -0.3      1
====== ======== ========= ========= ========= =========

Run 12's views, on the flow's reduced extraction rules and with the
clock gates' condition kept, had read setup at SS 4.3 ps worse and
``shift`` hold at FF 7.4 ps worse than sign-off.

Project checks, from ``make signoff``:

::

   CHECK-FLOORPLAN PASS, SLVT cells 17590 of 191463, 9.2% (at most 28%)
   check-gds-layers passed
   FOURSTATE PASS: 5 control outputs known over 400 clk_core cycles after reset
   SCAN_SHIFT PASS: 48 chains, 31445 flops, 732-bit pattern intact at 5.0 ns
   views-timing passed

After the sign-off command ended:

::

   SIGNOFF step signoff FAILED           SIGNOFF FAIL, exit 2
   SIGNOFF step views-ir passed          VDD 2.39% (16.76 mV), VSS 2.06% (14.39 mV) worst static drop
   SIGNOFF step views-check passed       views: 26 files
   make signoff: 7 passed, 1 failed

Against run 12
==============

=============================== ============== ==============
Figure (sign-off)               Run 12         Run 13
=============================== ============== ==============
Setup at SS (ps)                +3.7           +4.1
Hold, worst corner (ps)         +4.2 (FF)      -0.275 (FF, 1)
Slew over the limit (pins, FF)  0              18
Clock-pin slew, worst (ps)      45.1           75.987 (TT)
Router markers (routing group)  3              0
Power (mW)                      167.2          167.16
Cell area (um2)                 28,426         28,418
Verdict                         SIGNOFF OPEN   SIGNOFF FAIL
=============================== ============== ==============


After the run
=============

- The trim's slew step (5283a09) moves the driver of each net with a pin
  over the slew limit one threshold voltage faster, and swaps it back
  where it then lies on a hold path under the margin. Run alone on this
  build's ``5_5_trim_setup.odb``, the hold session made the same 16 hold
  swaps, then moved ``place30567`` (``BUFx10_ASAP7_75t_L``, the driver of
  all 18 pins over the limit) to SLVT: 12 pins stayed over the limit
  (``5_5_trim_hold.log`` of that run). That database did not go through
  sign-off.
- Whether a pin's access point lies under a landing was tried as a test
  before routing: ``pin_access`` on the global route's database with the
  keep-outs (905 s), then every preferred access point within 60 nm in y
  and 20 nm in x of an M3 landing. 69,846 of 656,773 access points (each
  landing counted twice, once for each via of its stack) were flagged,
  among them 3,984 SE, 5,816 CLK and 7,656 QN access points of
  ``SDFHx1_ASAP7_75t_L`` flops, so the test does not single out the
  access points that the router cannot use. No such test is in the
  flow.

Noticed
=======

- The hand-off views' reports count 2,063 drivers without parasitics,
  which the views' log calls drivers without a load. On run 12's final
  database they are the 2,015 dummy loads of the clock tree builder
  (``clkload*``, inverters whose outputs are left open on the leaf nets)
  and 48 input port bits that the design does not read:
  ``desc_data[6]``, ``desc_data[7]``, ``desc_data[30]`` to
  ``desc_data[63]`` (reserved in the descriptor, doc/interface.rst) and
  ``reg_wdata[20]`` to ``reg_wdata[31]``.
- Run 12's hand-off views read ``shift`` hold at FF 7.4 ps worse than
  sign-off. The cause was not the extraction: with the clock gates' arc
  condition kept, OpenSTA left the gated registers untimed while
  ``scan_en`` is held at 1, and the port budgets' mean clock arrival,
  taken without them, named ``u_sched.slot_best_satd[3][8]`` as the
  reference pin where sign-off names ``u_hash.bank_addr[4][4]``. With the
  condition removed, as sign-off removes it, a test on run 12's final
  database read +4.2 ps, sign-off's figure.
