..
   ===========================================================================
   08_routed_repair.rst  --  repair on the routed database of run 07
   ===========================================================================

==============================================
Run 08: repair on the routed database
==============================================

``make signoff NUM_CORES=8 RECORD=1 SIGNOFF_JOBS=6`` in run 07's clone at
baaf442. Every stage up to detailed routing kept run 07's result (their
inputs are unchanged since 77c7aba); ``make eco`` (``flow/eco.tcl``, 14
threads) repaired the routed database and routed it again, and the
finishing stage, the sign-off command and the project checks ran on its
result. The tree, placement and global route are run 07's.

Trials on a copy of run 07's database
=====================================

Four trials of ``flow/eco.tcl`` ran on a copy of run 07's routed database
(``5_3_fillcell.odb``) while run 07's sign-off run went on; each fault was
fixed in the script before the next.

1. The resizer no longer stops with RSZ-0074 once the script leaves out
   ``estimate_parasitics -placement`` and times on its own extraction.
   Its reading of the routed database before repair:

   ::

      eco: routed
      worst slack max -138.2
      worst slack min -85.6
      tns max -38659.3
      eco: routed, slew violations 194, capacitance violations 0

   Sign-off read -129 ps of setup (``func``, SS), -79.4 ps of hold
   (``shift``, SS, ``rst_core_n``; the script times the reset pins' hold
   in the repair constraints for that) and 142 slew violations at SS.
   With a hold margin of 15 ps, 10,250 endpoints were below it; the hold
   repair spent its 1% buffer budget on shift paths from QN to SI a few
   ps above zero and stopped with RSZ-0060, while the worst endpoint,
   ``u_core_reset.stage1``, stayed at -78.2 ps. The margin is 6 ps now,
   and the reset synchronizers' first stages get a chain of delay buffers
   by hand where hold is short (one buffer was needed).
2. ``detailed_route`` refused ``-bottom_routing_layer`` (DRT-0509,
   deprecated): the script sets the layers with ``set_routing_layers``,
   as the global route stage does, with the same adjustments.
3. Run in parallel with the sign-off command (18.4 GB), the routing step
   at 8 threads grew to 26 GB and the kernel stopped it (out of memory).
   Later trials waited for the sign-off run to end.
4. Incremental detailed routing computed pin access for the changed
   cells only, ripped up an untouched scan-enable net in its first pass
   at 20%, and stopped:

   ::

      [ERROR DRT-1231] Pin u_sched.u_interp.g_set\[0\].g_plane\[0\].column\[4\]\[108\]$_DFF_P_/SE does not have access point

   The flop and its row neighbours were unchanged. The script now removes
   every signal wire after the incremental global route and routes all
   nets again along the kept guides (186,129 of 186,661 nets had guides
   in the database before the repair's new nets were routed).

A change that the trials found on the way: the script locked the
unchanged cells for legalization and meant to release them afterwards,
but its test (``isFixed``) counts LOCKED as fixed, so they stayed locked;
it now releases the cells it locked.

Repair
======

``flow/eco.tcl`` on run 07's ``5_3_fillcell.odb``, timed on its own
extraction at the slow and fast corners with the flow's repair
constraints read again (``constraints/amvr_flow.sdc``) and the reset
pins' hold timed as well. The resizer's tables, last rows:

::

   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0038] Inserted 58 buffers in 46 nets.
   [INFO RSZ-0094] Found 904 endpoints with setup violations.
       final |       0 |    1150 |        0 |      9 |    68 |    +0.0% |  -17.132 |   -69759.4 |      -17.1 |      1 | u_sched.g_engine\[2\].u_satd.pair_carry\[2\]$_DFF_P_/SI
   [INFO RSZ-0051] Resized 1150 instances: 199 up, 0 up match, 0 down, 951 VT
   [INFO RSZ-0046] Found 428 endpoints with hold violations.
       final |       0 |     416 |            0 |    +0.1% |   6.011 |   0.000 | u_sched.g_cur[2].cur_store[509]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 416 hold buffers.
   eco: u_core_reset.stage1$_DFF_P_/D hold slack 20.351332 ps after 1 delay buffers
   eco: u_reg_reset.stage1$_DFF_P_/D hold slack 32.609497 ps after 0 delay buffers
   eco: 625 cells new, resized or moved, 813 swapped in place; 1239 nets to route again, 26 of them from the router's markers
   eco: wires of 183205 further signal nets removed; detailed routing along the guides

The setup figures in the table are the resizer's own: a net that it
changes loses its extracted parasitics and is timed without wire
(EST-0027, "Using wire load models"), so -17.1 ps is optimistic; the
extraction after routing below is the measure. 951 of the 1,150 resized
cells only changed threshold voltage and keep their pins' shapes, so
they kept their places.

Detailed routing of all nets along the guides took 48 minutes at 14
threads (peak 32.5 GB) and left 51 markers after twelve passes, against
run 07's 27:

::

   0th optimization iteration   79,139      4th   286     8th guides tiles  52
   1st                          21,248      5th   113     9th               52
   2nd                          19,461      6th    72     10th              51
   3rd                           1,602      7th guides 53 11th              51

Of the 51, 49 are on M3: 39 spacing markers between a supply net and
scan-enable tree nets (``net46xxx``, driven by large buffers, as in run
07), 6 shorts to VDD or VSS (four of them on signal nets of the
interpolator and the scan links) and 6 rechecks on ``net47059``. The
wire length is 1.415 m (run 07: 1.416 m at sign-off).

The script's own extraction after routing, flow constraints, slow and
fast corners:

::

   eco: after repair
   worst slack max -105.2
   worst slack min 3.6
   tns max -8778.4
   eco: after repair, slew violations 37, capacitance violations 0

Against its reading of run 07's database (-138.2 ps, hold -85.6 ps, TNS
-38.7 ns, 194 slew violations), setup gained 33 ps and three quarters of
its TNS, hold is met with 3.6 ps, and 37 slew violations remain, the
worst of them at ``_159149_/A1`` (434.6 ps), the same pin as at run 07's
sign-off. The resizer's own estimate of -17.1 ps did not hold. It timed the nets
that it changed without wire; how much of the gap comes from that and
how much from routing every net again was not measured.

The whole ``make eco`` stage took 4,323 s.

Sign-off
========

``signoff run signoff/amvr.toml -j 6 --record`` on the repaired database.
Worst slack with extracted parasitics (ns), against run 07:

====== ====== ============ ============ ============ ============
Mode   Corner Setup run 07 Setup run 08 Hold run 07  Hold run 08
====== ====== ============ ============ ============ ============
func   SS     -0.1290      -0.0964      -0.0224      +0.0049
func   TT     met          -0.0324      -0.0192      +0.0085
func   FF     met          +0.0048      -0.0209      +0.0008
shift  SS     met          +0.1806      -0.0794      +0.0049
shift  TT     met          +0.4024      -0.0625      +0.0085
shift  FF     met          +0.5288      -0.0563      +0.0008
====== ====== ============ ============ ============ ============

Hold is met in both modes at every corner. The worst setup paths at SS:

::

   -0.0964 scan_in[33] to u_sched.g_engine[2].u_satd.pair_carry[2]$_DFF_P_ (SI)
   -0.0898 u_sched.u_region.g_setup[7].row_select$_DFF_P_ to u_sched.u_interp.a_words[234]$_DFF_P_
   -0.0882 u_sched.u_region.g_setup[7].row_select$_DFF_P_ to u_sched.u_interp.a_words[249]$_DFF_P_
   -0.0830 u_sched.active_plane[4]$_DFFE_PP_ to u_sched.u_interp.g_lane[1].slice[13][4]$_DFFE_PP_
   -0.0673 rst_core_n to u_core_reset.stage1$_DFF_P_ (set_max_delay)

The first and the last are new, and both come from the hold repair. The
scan input's path now carries hold buffers against its 500 ps input
delay, and ``rst_core_n`` passes ten hold buffers and the script's one delay
buffer (1.78 ns of arrival against its 1.73 ns bound). Its setup was met
on run 07, so the repair that timed the reset pin's hold added delay
beyond the ``set_max_delay`` on that pin. The ``row_select`` paths, run 07's worst, gained 39 ps.
At SS 223 of 64,514 endpoints miss, by 5.74 ns in all (run 07: 848,
27.55 ns). At TT one endpoint misses, by 32.4 ps: the same scan input
path.

Slew over the 0.32 ns limit, in both modes:

====== ============================ ============================
Corner Run 07                       Run 08
====== ============================ ============================
SS     142 pins, worst 0.4217 ns    18 pins, worst 0.4185 ns
TT     101 pins, worst 0.3583 ns    16 pins, worst 0.3862 ns
FF     111 pins, worst 0.3805 ns    26 pins, worst 0.3939 ns
====== ============================ ============================

The worst pin at SS is still ``_159149_/A1``; at TT and FF it is
``clone48461/A``, the input of a gate that the setup repair cloned.

Layout checks
-------------

The repaired database fails checks that run 07's passes:

::

   FAIL  drc          2 of 8 items passed, 2304 s
           fail gds/wires: 24 wires, vias or pins of the database are missing from the GDS: on M2 at 338.016 12.537 um, ...
           fail rule/M2.S.2: 1 of 'Min. spacing between two M2' edges, when one edge is > 36 nm : 25nm' ...
           fail rule/M2.S.6: 21 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 10 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/V1.M2.EN.2: 47253 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/V1.S.3: 2 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...
   FAIL  lvs          5 of 7 items passed, 661 s
           fail shorts: 2 shorts: VDD to _035112_ to _042729_ to u_sched.u_interp.g_set[2].g_plane[0].column[7][56], VSS to _119557_ to net45691

The V1 markers sit on V1 cuts that carry a V2 cut directly above them
and no M2 wire, so that M2 is only the two vias' pads, 5 nm past the cut
on two sides, where the deck wants more. The final DEF of this run holds
60,800 such stacks (``VIA12 VIA23`` at one point); run 07's routed DEF
holds none. The ``routing`` group gives the cause:

::

   OPEN  routing      5 of 17 items passed, 7776 s
           fail rules/Min_Area/M2: 54719 in .../routing/violations.txt: _000001_ at 326.889 21.555 um, ...
           fail rules/Min_Area/M3: 2948 ...
           fail rules/Min_Area/M4: 2007 ...
           fail rules/Min_Area/M5: 746 ...
           fail rules/Short/M3: 6 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

``flow/eco.tcl`` wrote the routed database after its own extraction
(``eco: after repair``), which removed the router's patch wires, the
M2 minimum-area patches on the V1-V2 stacks among them. The script now
writes the database first. The corrected script has not been run: the
next run checks that the V1, minimum-area and GDS items pass with the
patches kept. The corner-spacing markers (67 on M2, 56 on M3, 81 on M4,
7 on M5) and the 39 M3 spacing markers against the supplies are in the
same group. Of the 24 wires missing from the GDS, the one traced (338.016, 12.537)
is an M2 end that the database extends 6 nm past the last point of a
path whose DEF ends with ``( 338010 * ) ( 338013 * 0 )``, while the GDS
path stops at that point; the other 23 were not traced. Run 07 passed
this item.

For that reason ``make eco`` is off by default (``ECO=1`` turns it on),
and ``make signoff`` finishes run 07's routed database as it is, until a
run of the corrected script passes the layout checks. Its hold repair
must also keep to the ``set_max_delay`` on ``rst_core_n`` and the scan
inputs' 500 ps budgets.

The sign-off run ended:

::

   SIGNOFF FAIL amvr (not signed off): 19 passed; failed: drc, lvs; open: size, rtl, routing, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``ir`` passes (static, 206 feed points a rail). The command wrote run
08's figures to ``runs/signoff.csv`` in its clone; that file is not
committed, since ``make signoff`` keeps run 07's database. The project
checks (``check-final``, ``check-gds-layers``, ``fourstate``,
``scan-shift``) and the views were not run on run 08's database.

The clock checks are as on run 07, since the tree was not touched: port
registers up to 64.8 ps from the mean arrival at SS (4 of 353 over
50 ps) and 51.5 ps at TT (2 over), clock-pin slew up to 67.6 ps at TT (6
of 31,460 pins over 60 ps). The groups lock, design, bench, coverage,
structure, equiv, crossings, gatesim, placement, grid, macros,
parasitics, corners, power, sdc, constrained, exceptions and mutants
pass; rtl and size are open as on run 07.

