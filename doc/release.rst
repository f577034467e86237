..
   ===========================================================================
   release.rst  --  releases of Outcrop-AMVR
   ===========================================================================

==============================
Outcrop-AMVR release 1.2
==============================

What the block is
=================

Outcrop-AMVR (block ``amvr``) is the adaptive motion-vector-resolution
decision unit of an 8K HEVC screen-content encoder: for every 8x8 block it
refines the integer vector over the integer, half-pel and quarter-pel
rings by 8x8 Hadamard SATD, and once per slice it decides the HEVC SCC
integer-only vector flag and a re-encode request. It is one flat hard
block in ASAP7 on the reduced seven-layer stack (M1 to M7), 562.777 by
143.934 um, with 20 ``fakeram_256x64`` banks, four SATD engines, 31,445
scan flops in 48 chains and two clocks (``clk_core`` at 1.0 GHz,
``clk_reg`` at 250 MHz), timed in the ``func`` and ``shift`` modes at SS,
TT and FF.

Where the figures come from
===========================

Every figure of this release comes from run 16
(``runs/16_rerun_new_machine.rst``): ``make signoff RECORD=1`` in a clean
checkout of a71a087 with an empty build folder. The flow's stages ran in
one invocation (5 h 14 min); its sign-off step was stopped, and a second
``make signoff RECORD=1`` on the kept build, where every stage's inputs
were unchanged, ran the whole sign-off step (2 h 16 min): the sign-off
command with ``--record``, the project checks and the views.
``runs/signoff.csv`` is that run's ``--record``. The release commit
changes no input of a stage (the commits after a71a087 change records,
documents, the README and a record script), so a clean checkout of it
rebuilds the same database.

What is signed off
==================

The block is **signed off**. The sign-off command's verdict on run 16 is
SIGNOFF PASS: 27 groups pass (design, size, bench, coverage, mutants,
gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals), and ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` do not
apply to the block or to a recording run. ``lock`` did not apply in the
recording clone, which had no lock folder beside it; it passed in a run
of its own in the project's checkout and in the release run.
Under the release bars (``signoff run signoff/amvr.toml --release``,
run on the same build after the record, from the project's checkout at
fc33d30, whose stage inputs equal a71a087's, 2 h 27 min at ``-j 8``) the
verdict is SIGNOFF PASS too: 29 groups passed, ``lock`` and ``record``
among them (``record``: 18 of 18, the figures equal
``runs/signoff.csv``), and ``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``faults`` do not apply.

The main figures, with extracted parasitics: setup +3.8 ps at SS, hold
+2.4 ps at FF (+12.6 ps at SS), both modes met at SS, TT and FF;
port-register skew 36.4 ps at SS against 50 ps; clock-pin slew 44.9 ps
at TT against 60 ps; no pin over the slew or capacitance limits; 0 DRC
violations, 0 LVS shorts or opens, 0 router markers; static drop 2.41%
on VDD and 2.09% on VSS at 167.2 mW; 161,264 cells of the 330,000
allowed; 51.05 cycles a block against 52.

The project's own checks pass: the final check (outline, banks, pins,
scan chains, straps, SLVT share), the M8 to V8 check of the GDS, the
four-state run and the scan shift simulation of every chain. The
hand-off views built from the release database, and their completeness
check passed (26 files); their IR report reads 2.40% on VDD and 2.06%
on VSS at the workload's 167.2 mW.

What is open
============

Release 1.2's result link breaks the valid/ready rule. Because it
registered ``res_ready`` at the port, it lowered ``res_valid`` for a
cycle after every offer and offered the record again if it had not been
taken. A receiver whose ``res_ready`` follows ``res_valid`` a cycle late
then never takes a record, and the unit stops accepting descriptors
after ten blocks, and a receiver that takes a beat every other cycle can
fall into the same pattern. Every receiver that keeps ``res_ready`` high
until a record arrives, as the bench's did, is served. The RTL is
repaired after this release (the interface specification, sections 1.1
and 3.6, gives the repaired link), and the repaired RTL has no signed-off
layout yet (README). A chip that integrates release 1.2 must raise
``res_ready`` as soon as it can take a record, without waiting for
``res_valid``, and keep it high until a record is taken.

Apart from that, ``signoff/pending`` was empty for this release.

The banks' timing views are typical only and their power is an estimate
(the model's power plus 3 mW each), so paths through the banks, the power
and the IR drop are estimates. The closure margins are small: setup
+3.8 ps at SS and hold +2.4 ps at FF. A chip-level flat timing may read
hold inside the block a few picoseconds worse than the block alone, so
the chip team should time the block's hold paths flat or keep margin at
the top.

Hand-off
========

``make views`` writes the hand-off into ``build/views/``: the routed GDS,
the abstract LEF, Liberty models at SS, TT and FF for ``func``, the final
netlist, the SPEF, both modes' SDC, the timing reports of both modes at
each corner and the static IR report with a drop map.
``doc/integration.rst`` gives the chip team the outline and pins, the
feed points, the clocks, resets, scan and the views.

How to rebuild
==============

On a machine with the tools that the README names::

   git clone <repository> amvr && cd amvr
   make signoff RECORD=1

The flow takes about 5 h 14 min of stage time on 15 cores with 47 GB of
memory (run 16; detailed routing, the routed repair and the patch take
two thirds of it), and the sign-off step with the project checks and the
views about 2 h 16 min more (the sign-off command alone 2 h 07 min at
``-j 6``). The sign-off command needs about 18 GB of memory; do not run
it beside detailed routing.

Release 1.1
===========

Release 1.1 (commit "Release 1.1", 1844b42) came from run 12: the
threshold-voltage trim on run 11's stages. Its sign-off verdict was
SIGNOFF OPEN: every group passed but ``routing``, with 3 M3 spacing
markers between VSS via landings and scan-enable nets; under the release
bars it was SIGNOFF FAIL for that item. Run 13 grew the M3 keep-outs at
the supply via landings from 12 to 20 nm, which removed the markers but
left a hold miss on one scan link and slew misses at FF; runs 14 and 15
added the patch stage (the overloaded clock leaf and net split, then
every signal net routed again) and the trim's capture step, which closed
them.

Release 1.0
===========

Release 1.0 (commit "Release 1.0", e6288f5) came from run 11 without the
trim. Its sign-off verdict was SIGNOFF FAIL: setup -7.0 ps at SS on 9
endpoints, hold -0.87 ps at SS on one scan link, port-register skew
70.4 ps at SS, the same 3 router markers, and a stale pending row. The
release bars were not run on that build. Release 1.1 closes its setup,
hold and port-skew items with the trim, on the same placement and wires.
