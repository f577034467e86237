..
   ===========================================================================
   17_result_link_repair.rst  --  whole run of the repaired result link
   ===========================================================================

================================================================
Run 17: the repaired result link, whole run, not signed off
================================================================

The result link of release 1.2 lowered ``res_valid`` after every offer,
which hangs a valid/ready receiver whose ``res_ready`` follows
``res_valid``. The repair (061df1c) lets ``res_ready`` decide the output
register's next state at the edge of the transfer, so ``res_ready`` is no
longer registered at the port (interface specification, sections 1.1 and
3.6). It changes ``rtl/amvr_link_out.sv``, which changes the input of
every stage, so the layout was built again from an empty build folder
with the flow unchanged.

Run 17 is ``make final`` in a fresh clone of 061df1c with an empty build
folder (``NUM_CORES=8``, detailed routing at 14 threads), started at
18:04 on 28 December on a machine of 15 cores and 47 GB. Nothing was
pulled into the clone during the run. The commits after 061df1c change
the bench, its run list, documents and records, which are inputs of no
stage.

Stage times
===========

The table gives the stage times from ``build/flow/times.txt``, with run
16's for comparison.

========= ======== ========
Stage     Run 17   Run 16
========= ======== ========
synth     650      525
floorplan 109      111
place     794      707
resize    197      203
cts       1,885    2,026
grt       2,029    1,787
route     3,316    3,377
eco       4,054    4,272
patch     2,617    3,855
trim      824      1,199
final     651      730
total     17,126   18,793
========= ======== ========

The flow's stages ended at 22:59, 4 h 45 min after the start.

The ``res_ready`` paths
=======================

``res_ready`` now reaches 15 endpoints: the output register's clock-gate
enable, its valid flop and the record buffer's pointers, count and
credits. On the placed database, with placement parasitics and ideal
clocks at SS, its worst setup path ends at ``u_res_link.used[0]`` with
+50.5 ps and its worst hold path at the valid flop with +130.0 ps. The
global-route repair took its endpoints among the worst, the clock-gate
enable at -34.3 ps and then ``block_count[3]`` at -24.6 ps, and closed
them. After the routed repair, with the kit's extraction rules, its
worst setup endpoints read +8.0 ps (``block_count[1]``) and +10.7 ps
(``used[0]``). The routed repair counts the endpoints as port registers
and delayed the clock of ``u_res_link.used[1]`` by one buffer (655.3 to
680.4 ps, mean 707.0 ps).

Routing and repair
==================

Detailed routing ended with 3 markers. The routed repair made 2,336
cells new, resized or moved and 139 swaps, split two clock leaves (one
of them ``u_res_link.totals_clk``) and routed every signal net again. That
routing ended with 6 markers (72,072, 11,670, 8,955, 540, 53, 25, 22,
22 and then 6 for four iterations)::

   eco: after repair
   worst slack max -37.6
   worst slack min 4.3
   tns max -157.6

The patch split three clock leaves and three data nets (21 nets) and
routed every net again. Its router ended with 3 markers, so the patch
was dropped by design and the routed repair's database went on to the
trim unchanged::

   patch: 3 clock leaf nets and 3 data nets split
   patch: the router ended with 3 markers
   patch: the changed nets could not be routed clean; the patch is dropped and 5_4_eco.odb goes on unchanged as 5_4_patch.odb

Every marker of the three routings sits on M3 between VSS and a
scan-enable net (``net49420`` at 417.74, 69.09 um, in all three, and
``net49198`` at 462.53, 68.06 um, after the routed repair), beside the
supply via landings. Each net is a leaf of the ``scan_en`` buffer tree
into the SE pins of 11 or 10 flops. Each spot gives one spacing marker
to VSS and two shorts with the temporary M3 keep-outs
(``flow/supply_keepout.tcl``), which are removed after routing. This is
the class of miss that the 20 nm keep-outs removed from runs 13 to 16.

Timing
======

The table gives the worst slacks of ``func`` read by the patch and the
trim with the kit's extraction rules (both corners loaded, setup at SS
and hold at FF). These are the flow's readings, not sign-off.

================================== =========== =========
Point                              Setup (ps)  Hold (ps)
================================== =========== =========
after the routed repair            -33.7       +3.0
after the trim's setup step        +5.4        +3.0
after the trim's hold step         +5.4        +4.7
================================== =========== =========

The eight setup misses before the trim were in the interpolator's
``a_words`` and ``b_words`` registers. The worst (-33.7 ps at
``b_words[440]``) starts at ``u_sched.u_region.frac_b_reverse[2]``,
whose ``QN`` drives a ``BUFx24`` with 92 loads. A cloned ``BUFx4``
behind it took 172.2 ps with its wire, and eleven XOR and XNOR stages
follow. The trim's setup step made 135 swaps (115 RVT to LVT, 20 LVT to
SLVT) and left 5.4 ps. Its port-clock step took two clock buffers to
SLVT for the latest port register, ``u_hash.read_issued[0]``, and stopped
at 751.1 ps against a mean of 701.3 ps with no clock cell left to swap.

The hold step left the 135 setup swaps alone and took the capturing flop
of the worst hold endpoint, ``u_sched.u_region.g_buffer[1].g_row[15].frac_row[7][3]``,
from LVT to RVT (2.96 to 6.13 ps at that endpoint)::

   trim: after hold
   worst slack max 5.4
   worst slack min 4.7
   tns max 0.0

On runs 11 to 16 this extraction gave the sign-off run's worst slacks to
the picosecond, so timing is expected to close, but only the sign-off
command can show it.

What was not run
================

The sign-off command was not run on run 17's database, nor were the
project's final checks (``make check-final``, ``check-gds-layers``,
``scan-shift``, ``fourstate`` on the final netlist) or the hand-off
views. The sign-off step takes about 2 h 16 min after the flow. The 6
router markers alone would fail the sign-off ``routing`` group, and the
port-register clock of ``u_hash.read_issued[0]``, 49.8 ps after the mean,
may fail the port-register skew of ``clocks``. Run 17 is therefore not a
release, and ``signoff/pending`` lists the layout of the repaired RTL as
open.

The readings of the ``res_ready`` paths and of the worst setup path
above come from OpenROAD sessions on run 17's databases (placed, and
the routed repair's with the patch's extraction), outside the flow.
