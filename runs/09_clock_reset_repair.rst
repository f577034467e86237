..
   ===========================================================================
   09_clock_reset_repair.rst  --  routed repair with clock and reset fixes
   ===========================================================================

===================================================
Run 09: routed repair with clock and reset fixes
===================================================

``make signoff ECO=1 NUM_CORES=8 RECORD=1 SIGNOFF_JOBS=6`` in run 07's
clone at 845b640. Every stage up to detailed routing kept run 07's
result; ``make eco`` (``flow/eco.tcl``, 14 threads) repaired run 07's
routed database and routed every signal net again, and the finishing
stage and the sign-off command ran on its result. Against run 08 the
script changed in four ways:

1. It writes the routed database before its own extraction, which drops
   the router's patch wires (run 08's V1 enclosure and minimum-area
   failures).
2. The resizer's hold repair keeps the reset pins' hold exception. Only
   the reset synchronizers' first stages get a chain of delay buffers,
   with the exception lifted, until their hold slack reaches 15 ps at both
   corners, and never below 50 ps of setup slack. Run 08 had lifted the
   exception for the whole repair, and its ten hold buffers on the reset
   paths broke the 500 ps wire bound on ``rst_core_n`` by 67 ps.
3. ``flow/eco_clock.tcl`` mends the two clock items of run 07's sign-off
   ahead of the timing repair: leaf nets whose far registers see over
   60 ps of clock slew at the slow corner get a twin of their buffer
   among those registers, and registers at the end of a port's worst
   path that are clocked over 40 ps before the mean get delay buffers.
4. The repair's detailed routing ends before the stubborn-tiles pass
   (see below).

First start
===========

The first start at 056cff1 ran the repair and twelve routing passes and
was stopped by the kernel in the last one:

::

   [INFO DRT-0195] Start 11th stubborn tiles iteration.
       Completing 70% with 40 violations.
       elapsed time = 00:02:24, memory = 46431.27 (MB).
   Out of memory: Killed process 2573 (openroad.bin) total-vm:50671676kB, anon-rss:48993220kB

The router had held 30 to 32 GB through the first eleven passes and 40
markers since the eighth. On run 08 the same pass cleared one marker of
52, so the repair's routing now ends a pass earlier (845b640). The
second start repeated the repair exactly, since the thread count is
fixed.

Repair
======

The script's reading of run 07's routed database is run 08's (setup
-138.2 ps, 194 slew violations). The clock fixes, then the resizer:

::

   eco: clock net clknet_3_2_0_u_pix_link.skid_clk, slew 68.5 ps at u_pix_link.skid_data[47]$_DFF_P_/CLK, 5 of 6 registers moved to eco_clock_split_1
   eco: clock net clknet_leaf_19_u_sched.u_interp.g_set\[2\].g_plane\[0\].plane_gclk, slew 77.2 ps at u_sched.u_interp.g_set[2].g_plane[0].column[0][63]$_DFFE_PP_/CLK, 2 of 9 registers moved to eco_clock_split_4
   eco: 5 clock leaf nets split
   eco: 419 port registers
   eco: clk_core port register u_sched.grant_int_slot[0]$_DFFE_PP_/CLK at 674.3 ps, mean 738.5 ps, 1 delay buffers, now 699.7 ps
   eco: 4 clock delay buffers at port registers
   [INFO RSZ-0038] Inserted 58 buffers in 46 nets.
       final |       0 |    1164 |        0 |      9 |    69 |    +0.0% |  -17.132 |   -69759.4 |      -17.1 |      1 | u_sched.g_engine\[2\].u_satd.pair_carry\[2\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 425 hold buffers.
   eco: u_core_reset.stage1$_DFF_P_/D hold slack 23.435143 ps, setup slack 77.709724 ps after 11 delay buffers
   eco: u_reg_reset.stage1$_DFF_P_/D hold slack 32.609497 ps, setup slack 327.695862 ps after 0 delay buffers
   eco: 655 cells new, resized or moved, 820 swapped in place; 1289 nets to route again, 26 of them from the router's markers

The delayed port registers include the one that sign-off named on run
07 (``u_sched.grant_int_slot[0]``, 668 ps against a 732 ps mean there).
The reset chain took eleven BUFx2 RVT cells. A start at 22d68c2 with at
most ten LVT cells, stopped after its repair to take in the clock fixes,
had left ``u_core_reset.stage1`` at -6.2 ps of hold, since each cell
gained only 8 ps at the fast corner.

Routing
=======

Detailed routing of all nets along the guides, eleven passes at 14
threads (30 to 32 GB), left 40 markers, as the first start had:

::

   0th optimization iteration   78,806      4th   249     8th    40
   1st                          21,181      5th   105     9th    40
   2nd                          19,858      6th    64     10th   40
   3rd                           1,505      7th    41

They are 32 M3 spacing markers between a supply and a signal net and 8
M3 shorts to VDD or VSS (run 08: 39 and 6), on the same kind of nets as
before (scan-enable nets ``net46xxx``, interpolator and register-port
nets, the scan link ``_028717_``). The whole ``make eco`` stage took
5,485 s, and the finishing stage 1,005 s.

The script's own extraction after routing, flow constraints, slow and
fast corners (run 08 in brackets):

::

   eco: after repair
   worst slack max -88.5          (-105.2)
   worst slack min -8.6           (+3.6)
   tns max -6852.1                (-8778.4)
   eco: after repair, slew violations 42, capacitance violations 0   (37)

A timing session on the routed database with that extraction gives the
causes of the two new misses:

::

   u_sched.u_interp.b_words[182]$_DFF_P_/SI   hold   -8.58   fast corner, launch clock 412.1 ps, capture 498.7 ps
   u_sched.u_interp.b_words[167]$_DFF_P_/SI   hold   -7.53
   u_core_reset.stage1$_DFF_P_/D              setup  -42.69  (set_max_delay from rst_core_n)

The reset chain's eleven cells, all placed at the flop and spread by
legalization, cost 120 ps more with routed wires than the resizer's
estimate, which had left 77.7 ps of setup. The two shift paths between
neighbouring ``b_words`` flops see 86 ps of clock skew; whether a split
leaf or the repair's cells moved that branch was not traced. Clock-pin
slew at the slow corner is below 60 ps on the registers that were split,
but ``u_sched.fetch_column[5]`` rose to 69.3 ps (run 08: under 60 ps)
and ``u_sched.blk_q_y[5]``, whose leaf was split, reads 63.1 ps.

Sign-off
========

``signoff run signoff/amvr.toml -j 6 --record`` on the repaired
database, started by ``make signoff``, with ``signoff run --only drc,lvs
-j 2 --out`` beside it in a folder of its own, since the first run took
its layout groups late. Worst slack with extracted parasitics (ns):

====== ====== ============ ============ ============ ============ ============ ============
Mode   Corner Setup run 07 Setup run 08 Setup run 09 Hold run 07  Hold run 08  Hold run 09
====== ====== ============ ============ ============ ============ ============ ============
func   SS     -0.1290      -0.0964      -0.0802      -0.0224      +0.0049      +0.0046
func   TT     met          -0.0324      -0.0176      -0.0192      +0.0085      +0.0043
func   FF     met          +0.0048      +0.1952      -0.0209      +0.0008      -0.0077
shift  SS     met          +0.1806      +0.3351      -0.0794      +0.0049      +0.0046
shift  TT     met          +0.4024      +0.5007      -0.0625      +0.0085      +0.0043
shift  FF     met          +0.5288      +0.5911      -0.0563      +0.0008      -0.0077
====== ====== ============ ============ ============ ============ ============ ============

At SS 183 of 64,514 endpoints miss setup, by 4.18 ns in all (run 08: 223
and 5.74 ns), at TT one, by 17.6 ps. The worst paths at SS:

::

   -0.0802 scan_in[33] to u_sched.g_engine[2].u_satd.pair_carry[2]$_DFF_P_ (SI)
   -0.0722 u_sched.u_interp.g_lane[1].half_stage1$_DFF_P_ to ...
   -0.0717 u_sched.u_region.g_setup[7].row_select$_DFF_P_ to ...
   -0.0398 rst_core_n to u_core_reset.stage1$_DFF_P_ (set_max_delay)

The reset path misses its bound by 39.8 ps: the delay chain took its
setup floor from the resizer's estimate (see above). Hold misses only at
FF, by 7.7 ps, on four ``b_words`` shift links in ``func`` and three in
``shift``; it is met at SS and TT in both modes, and ``rst_core_n`` to
its synchronizer meets hold.

Slew over the 0.32 ns limit, in both modes: 20 pins at SS (worst
``_286887_/A1`` and ``_159149_/A1``, 0.4151 ns), 10 at TT (``clone48461/A``,
0.3663 ns) and 14 at FF (0.373 ns); run 08 had 18, 16 and 26.

LVS reads two shorts, as on run 08: VDD to ``_028717_``, ``_100267_`` and
``u_regs.capture[142]``, and VSS to ``_108362_``, ``_112380_`` and
``net46363``, all at router short markers on M3.

DRC passes, so writing the database before the extraction kept the
router's patch wires (run 08: 47,253 V1 enclosure markers, 24 wires
missing from the GDS):

::

   PASS  drc          3 of 3 items passed, 4504 s

The clock checks pass. Their only failing item is the pending row that
they no longer need, which is removed:

::

   FAIL  clocks       16 of 17 items passed, 6197 s
           fail pending/*: nothing fails under the pending row amvr:clocks:*: remove the row

So every port register is within 50 ps of the mean clock arrival and
every clock pin within the 60 ps slew limit at every corner (run 07:
64.8 ps and 67.6 ps). With DRC and clocks passing and setup, hold and
slew ahead of run 07, ``make eco`` is on by default from this run
(``ECO ?= 1``). LVS has one short more than run 07's database. The
``ir`` and ``routing`` groups and the ``--record`` step had not ended
when this record was written.

The project checks ran on the repaired database beside the sign-off
command, each by its own make target:

::

   GDS LAYERS PASS: no shape on M8, M9, V7 or V8
   ok    SLVT cells 19552 of 187516, 10.4% (at most 28%)
   ok    M6 straps 0.544 um wide take 512 of 2181 tracks, 23.5%
   ok    M7 straps 0.544 um wide take 2163 of 8725 tracks, 24.8%
   info  placed utilization 54.49% (cells 28433 um2 with taps and scan, macros 14045 um2, fill 31282 um2 left out)
   CHECK-FLOORPLAN PASS
   scan_shift: chain 47  clk_reg   length  406  inverted no   PASS
   FOURSTATE PASS: 5 control outputs known over 400 clk_core cycles after reset

Router markers on M3
====================

The M3 spacing markers that run 06 to run 09 leave against the supplies
were traced on run 07's routed database. All 26 of run 07 and all 39 of
run 08 have one cause. The router drops a V2 on the scan-enable pin of
an SDFHx1 (an M2 bar 45 nm from the VSS rail) inside the span of a
VSS M2-M5 via stack, and the via's M3 enclosure ends 14 nm from the
stack's M3 landing (0.392 x 0.034 um), where the technology wants 18 nm.
For example:

::

   net46713  marker (134.244 21.077)-(134.262 21.091)  stack at (134.268 21.060)
             V2 at (134.253 21.105) on SE of u_sched.u_interp.g_set[0].g_plane[1].column[1][43]$_DFF_P_
   net47140  marker at (293.256 15.629)  stack at (293.244 15.660)
             V2 at (293.265 15.615) on SE of u_sched.u_interp.g_set[0].g_plane[0].column[0][94]$_DFFE_PP_

13,327 of the 31,460 scan-enable pins lie partly under such a landing,
and exactly the 26 with a V2 inside the zone are the markers. The
router computes pin access once for each class of identical placements,
so it does not see the stack over one instance, and it puts no cost on
a via at an access point, so only the marker history moves the via, one
access point at a time, and eleven passes do not finish it. The fix for
the next whole run is an M3 obstruction over each stack landing, 12 nm
taller on each side, in ``flow/global_route_pre.tcl``: on run 07's
routing it would touch only the 26 offending wires and 4 of about
245,000 V3 landings, and in a small routing test of SDFHx1 cells at
every offset to a stack it removed the marker. It has not been routed on
the whole design. The shorts to the supplies (1 on run 07, 6 on run 08)
are a different case, M3 links between cells on both sides of a rail
that cross a stack landing, and remain open.
