..
   ===========================================================================
   15_patch_full_route.rst  --  the patch routing every net; whole run
   ===========================================================================

================================================================
Run 15: the patch routes every net; whole run to the final stage
================================================================

New against run 14: the patch stage (``flow/patch.tcl``, 80f0ef2) no
longer routes its changed nets alone. After its splits and the
incremental global route of the changed nets, it removes the wire of
every signal net and lays them all again along the kept guides, in the
one ``detailed_route`` of its session, as the routed repair does
(``flow/eco.tcl``). If the router stops or leaves a marker, the patch is
still dropped and the routed repair's database goes on unchanged.
``signoff/pending`` was emptied (0722317), since the patch mends both of
its items.

The run has two parts: the new patch on run 14's build (a trial, in run
14's folder), and a whole run from a clean checkout of 0722317 with an
empty build folder, which reached the finishing stage but not the
sign-off command in this session.

Trial on run 14's build
=======================

Run 14's build (its stages up to the routed repair, from an empty build
folder at bcaa039 and 0fcd640, whose inputs are unchanged since) was
taken forward to 80f0ef2 and ``make final`` was run: the patch, the trim
and the finishing stage again, beside the whole run's first stages.

The patch made the same splits as on run 14 (``5_4_patch.log``)::

   patch: clock net clknet_3_5_0_u_ref_link.port_clk, 83.4 ps at u_ref_link.arrived_data[20]$_DFF_P_/CLK, 12 loads: 6 stay with clkbuf_3_5_0_u_ref_link.port_clk (BUFx8_ASAP7_75t_L), 6 moved to patch_split_1 (6)
   patch: net net29883, pin _264450_/B over 300.0 ps, 118 loads: 28 stay with place29884 (BUFx24_ASAP7_75t_L), 90 moved to patch_split_2 (30), patch_split_3 (30), patch_split_4 (30)
   patch: 8 nets to route again
   patch: wires of 190966 signal nets removed; detailed routing along the guides
   patch: the router ended with 0 markers

The router's markers by iteration were 71,363, 11,825, 9,180, 568, 94,
22, 18, 17, 17 and 0, close to the routed repair's own routing of the
same build a stage earlier (71,430 down to 0). The stage took 3,060 s,
against 4,250 s for run 14's three stopped routings and the routing that
followed them. The trim then made the same moves as on run 14: 102
faster cells for setup, 15 slower for hold, and the capture step took
the scan link ``g_set[0].g_plane[2].column[3][24]`` from -0.26 to
+2.99 ps (worst hold -0.3 to +3.0 ps, setup +6.6 ps at the trim's
reading). The finishing stage took 620 s.

Readings of the trial's final database
--------------------------------------

The sign-off command was started on the trial's build (``signoff run
signoff/amvr.toml -j 4``, an output folder of its own). It ran beside the
whole run's detailed routing, and the kernel's out-of-memory killer
ended it after 33 minutes, as its OOM score asked; its main process held
17.6 GB. The groups that had ended by then passed: size (161,264 cells
of the 330,000 allowed), design, bench, structure, coverage, equiv, lvs,
gatesim, rtl, power and placement; lock, frozen, rebuilt and antenna
were N/A (no lock folder beside that clone, nothing frozen, no rebuilt
view, no antenna rules in the kit). The rest did not run, so this is no
sign-off.

The three items of run 14's pending rows were then read in OpenROAD
sessions of one corner and one mode each, with the kit's extraction
rules (``flow/trim_extract.tcl``), the libraries that the sign-off
command reads and the committed constraints. These are diagnostic
sessions, not sign-off and not a project check:

===== ====== ============ =========== ============================= ==============
Mode  Corner Setup (ps)   Hold (ps)   Worst register clock-pin slew Slew misses
===== ====== ============ =========== ============================= ==============
func  SS     +6.862       +10.456     (sign-off reads TT)           none
func  TT     +156.533     +7.796      45.7 ps (``lane_pred[0]``)    none
func  FF     +235.567     +2.986      42.4 ps                       none
shift FF     +865.295     +2.986      42.4 ps                       none
===== ====== ============ =========== ============================= ==============

"Slew misses" is OpenSTA's ``report_check_types -max_slew
-max_capacitance -violators`` at that corner. Run 13's misses (18 pins
at FF, clock-pin slew 76.0 ps at TT) are gone on this database, and the
split port leaf no longer holds the worst clock pin.

Whole run from a clean checkout
===============================

``make signoff RECORD=1`` in a fresh clone of 0722317 with an empty build
folder (``NUM_CORES=8``, detailed routing at 14 threads), started at
14:50. Nothing was pulled into the clone during the run.

Stage times from ``build/flow/times.txt``:

=============== ========== =============================================
Stage           Time (s)   Result
=============== ========== =============================================
platform        0          links and derived files of the kit
synth           474        1_synth.odb
floorplan       101        fixed outline, banks, pins, grid
place           1,010      scan swap, global placement, stitch
resize          203        repair and legalization
cts             2,298      tree, restitch, setup and hold repair
grt             1,761      global route with the 20 nm keep-outs
route           3,357      detailed routing at 14 threads, 9 markers
eco             3,430      routed repair and routing of all nets, 0 markers
patch           2,869      2 splits, routing of all nets, 0 markers
trim            933        5_route.odb
final           586        fill, final database, SPEF, GDS
=============== ========== =============================================

The tree and the detailed routing ran beside the trial's routing and the
stopped sign-off run on run 14's build, and took longer than on run 14
(1,962 and 2,676 s). The flow's stages ended at 19:33, 4 h 43 min after
the start.

Routed repair
-------------

The routed repair made 2,184 cells and 24 swaps (``5_4_eco.log``), as on
run 13 (run 14: 2,182 and 33), so this run follows run 13 from here, not
run 14. Its routing of every net ended with 0 markers (70,704 at the
first iteration).

Patch
-----

From ``5_4_patch.log`` (the kit's extraction rules)::

   patch: before               worst slack max -0.6, min -10.6, tns max -0.6
   patch: before, slew violations 18, capacitance violations 0
   patch: clock net clknet_3_5_0_u_ref_link.port_clk, 83.7 ps at u_ref_link.arrived_data[20]$_DFF_P_/CLK, 12 loads: 6 stay with clkbuf_3_5_0_u_ref_link.port_clk (BUFx8_ASAP7_75t_L), 6 moved to patch_split_1 (6)
   patch: net net30566, pin _287049_/B over 300.0 ps, 87 loads: 29 stay with place30567 (BUFx10_ASAP7_75t_L), 58 moved to patch_split_2 (29), patch_split_3 (29)
   patch: 7 nets to route again
   patch: wires of 190968 signal nets removed; detailed routing along the guides
   patch: the router ended with 0 markers

The net and the leaf are run 13's two misses: ``net30566`` with its 87
loads behind a ``BUFx10`` (18 slew misses at FF in run 13's sign-off)
and the port leaf of 12 registers. The router's markers by iteration were
70,792, 11,262, 8,361, 581, 100, 20, 14, 14 and 0.

Trim
----

From ``5_5_trim.log`` and ``5_5_trim_hold.log``::

   trim: 6 port registers late, latest u_ref_link.arrived_data[60]$_DFF_P_/CLK at 854.1 ps (mean 805.1 ps): clkbuf_3_5_0_u_ref_link.port_clk to SLVT, now 847.4 ps
   trim: 5 port registers late, latest u_ref_link.arrived_data[60]$_DFF_P_/CLK at 847.4 ps (mean 805.1 ps): clkbuf_0_u_ref_link.port_clk to SLVT, now 841.4 ps
   trim: setup round 0, 6 endpoints under the margin, 69 cells faster, 0 undone for hold; setup 3.8 ps, hold -11.0 ps
   trim: hold round 0, 9 endpoints under the margin, 17 cells slower, 0 undone for setup; setup 3.8 ps, hold -0.8 ps
   trim: capturing flop u_sched.u_interp.g_set\[0\].g_plane\[2\].column\[3\]\[24\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R: endpoint -0.80 to 2.40 ps, worst hold -0.8 to 2.4 ps, setup 3.8 ps; kept
   trim: after hold, slew violations 0, capacitance violations 0

The same scan link as on runs 13 and 14 came out of the hold round under
the margin and was mended by the capture step. These are the trim's
readings, not sign-off's.

Sign-off step (stopped)
-----------------------

``make signoff`` started the sign-off command (``signoff run
signoff/amvr.toml -j 6 --record``) at 19:33, with the project checks and
the timing views one after the other beside it. The run was stopped at
20:28, 55 minutes in, before it ended, so run 15 has no verdict and wrote no
``runs/signoff.csv``. What had ended by then, from
``build/flow/signoff_base.log`` and the make log:

- project checks: ``check-final``, ``check-gds-layers``, ``fourstate``
  and ``scan-shift`` passed; ``views-timing`` had not ended;
- sign-off groups passed (items passed of items, seconds into the run):
  size 2/2 (43), structure 7/7 (66), bench 16/16 (74), design 14/14
  (100), placement 4/4 (111), coverage 3/3 (113), equiv 6/6 (185),
  gatesim 24/24 (479), rtl 7/7 (955), crossings 7/7 (1,053), mutants 2/2
  (1,327), power 4/4 (1,459), drc 3/3 (1,611), electrical 13/13 (1,890),
  parasitics 3/3 (1,898), slack 36/36 (1,906), corners 11/11 (1,906),
  grid 7/7 (1,989), lvs 7/7 (2,095);
- N/A: lock (no lock folder beside the clone), rebuilt (no view listed),
  frozen (nothing frozen), antenna (the kit has no antenna rules);
- no group failed.

Worst slacks of the sign-off command's own timing sessions (minimum of
the ``slack`` rows of ``timing/MODE/CORNER/sta.tsv``, its ``slack``
group having passed 36 of 36 items):

===== ====== ============ =====================================================
Mode  Corner Setup (ps)   Hold (ps), endpoint
===== ====== ============ =====================================================
func  SS     +3.8         +12.6, ``u_sched.u_interp.a_words[14]`` SI
func  TT     +156.3       +8.5, the same
func  FF     +236.7       +2.4, ``g_set[0].g_plane[2].column[3][24]`` SI
shift SS     +745.8       +12.6
shift TT     +822.5       +8.5
shift FF     +865.3       +2.4
===== ====== ============ =====================================================

The worst setup at SS is ``u_hash.crc[13]`` (D). The worst hold is the
scan link that the trim's capture step mended (-0.80 to +2.40 ps at the
trim's reading, +2.4 ps here).

The groups that had not ended, and so are not judged on this run, are
clocks, sdc, constrained, exceptions, routing, ir, goals, faults, levels and record, with the views' static drop and completeness check. The build folder of the run is kept outside the repository, so
``make signoff RECORD=1`` in the same folder runs only the sign-off step
on it: every stage's inputs are unchanged, so every stage is up to date.
