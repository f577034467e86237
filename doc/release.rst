..
   ===========================================================================
   release.rst  --  releases of Outcrop-AMVR
   ===========================================================================

==============================
Outcrop-AMVR release 1.3
==============================

What the block is
=================

Outcrop-AMVR (block ``amvr``) is the adaptive motion-vector-resolution
decision unit of an 8K HEVC screen-content encoder: for every 8x8 block it
refines the integer vector over the integer, half-pel and quarter-pel
rings by 8x8 Hadamard SATD, and once per slice it decides the HEVC SCC
integer-only vector flag and a re-encode request. It is one flat hard
block in ASAP7 on the reduced seven-layer stack (M1 to M7), 562.777 by
143.934 um, with 20 ``fakeram_256x64`` banks, four SATD engines, 31,443
scan flops in 48 chains and two clocks (``clk_core`` at 1.0 GHz,
``clk_reg`` at 250 MHz), timed in the ``func`` and ``shift`` modes at SS,
TT and FF.

What changed since release 1.2
==============================

The result link is repaired (061df1c): ``res_valid`` stays high, with
``res_data`` unchanged, from an offer to the edge where ``res_ready``
takes it, and the next record is loaded at that edge. ``res_ready`` is
now the one input that is not registered at the port; it takes the
500 ps input budget (interface specification, sections 1.1 and 3.6).
Release 1.2's rule for the receiver no longer applies: any receiver
that follows the valid/ready rule is served, including one whose
``res_ready`` follows ``res_valid`` a cycle late or toggles every cycle.
The ports, outline, pins, grid, clocks and resets are release 1.2's.

The flow gained the mend stage (``make mend``) between the patch and
the trim, and the trim's slew step may take a driver two
threshold-voltage steps faster.

Where the figures come from
===========================

Every figure of this release comes from run 19
(``runs/19_signoff_run.rst``). Run 17 built the repaired RTL from an
empty build folder; run 18 continued that build through the mend stage;
run 19 continued it from the trim, at 694bb1d, with ``make signoff
RECORD=1``, which ran the trim, the finishing stage and the whole
sign-off step (the sign-off command with ``--record``, the project
checks and the views). ``runs/signoff.csv`` is that run's ``--record``.
694bb1d carries d7e0b0d's RTL text; the release commit's RTL differs
from it in two check comments only, and its synthesis gives the same
netlist (run 18's record), so a clean checkout of the release commit
synthesizes the netlist of this layout. The stages after synthesis were
not run from the release commit.

What is signed off
==================

The block is **signed off**. The sign-off command's verdict on run 19 is
SIGNOFF PASS: 27 groups pass (design, size, bench, coverage, mutants,
gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals), and ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` do not
apply to the block or to a recording run. ``lock`` did not apply in the
recording clone, which had no lock folder beside it. Under the release bars (``signoff run signoff/amvr.toml --release``,
run on the same build after the record, from the project's checkout at
2c68cce, 1 h 56 min at ``-j 8``) the verdict is SIGNOFF PASS too: 29
groups passed, ``lock`` and ``record`` among them (``record``: 18 of 18,
the figures equal ``runs/signoff.csv``), and ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` do not apply.

The main figures, with extracted parasitics: setup +3.764 ps at SS,
hold +4.115 ps at FF (+14.5 ps at SS), both modes met at SS, TT and FF;
``res_ready`` setup +18.8 ps at SS against its 500 ps budget;
port-register skew 38.3, 40.9 and 42.3 ps at SS, TT and FF against
50 ps; clock-pin slew 57.0 ps at TT against 60 ps; no pin over the slew
or capacitance limits; 0 DRC violations (on the 171 of 855 windows that
the deck ran on), 0 LVS shorts or opens, 0 router markers; static drop
2.35% on VDD and 2.12% on VSS at 166.5 mW; 161,034 cells of the 330,000
allowed; 51.05 cycles a block against 52.

The project's own checks pass: the final check (outline, banks, pins,
scan chains, straps, SLVT share), the M8 to V8 check of the GDS, the
four-state run and the scan shift simulation of every chain. The
hand-off views were built from the release database, and their
completeness check passed (26 files); their IR report reads 2.34% on VDD
and 2.09% on VSS at the workload's 166.5 mW.

What is open
============

``signoff/pending`` is empty for this release.

The banks' timing views are typical only and their power is an estimate
(the model's power plus 3 mW each), so paths through the banks, the power
and the IR drop are estimates. The closure margins are small: setup
+3.8 ps at SS, hold +4.1 ps at FF, clock-pin slew 3.0 ps under its limit
and port-register skew 7.7 ps under its limit at FF. A chip-level flat
timing may read hold inside the block a few picoseconds worse than the
block alone, so the chip team should time the block's hold paths flat
or keep margin at the top. The sign-off DRC deck ran on a sample of the
die's windows (171 of 855), as the sign-off command draws them.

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
   git checkout 694bb1d
   make signoff RECORD=1

builds this layout from the inputs that runs 17 to 19 used, which
split the work over several invocations in one build folder. Their
stage times add up to about 5 h 45 min on 15 cores with 47 GB of memory:
4 h 21 min from synthesis through the patch (run 17), then the mend
(3,229 s, run 18), the trim (1,157 s) and the finishing stage (660 s,
run 19). The sign-off step with the
project checks and the views took 2 h 10 min (the sign-off command alone
2 h 03 min at ``-j 6``). The sign-off command needs about 18 GB of
memory; do not run it beside detailed routing.

Release 1.2
===========

Release 1.2 came from run 16 (a71a087, SIGNOFF PASS, and SIGNOFF PASS
under the release bars). Its result link registered ``res_ready`` at the
port, so it lowered ``res_valid`` for a cycle after every offer and
offered the record again if it had not been taken. A receiver whose
``res_ready`` follows ``res_valid`` a cycle late then never takes a
record, and the unit stops accepting descriptors after ten blocks. A
chip that integrates release 1.2 must raise ``res_ready`` as soon as it
can take a record, without waiting for ``res_valid``, and keep it high
until a record is taken.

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
