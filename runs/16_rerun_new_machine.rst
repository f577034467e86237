..
   ===========================================================================
   16_rerun_new_machine.rst  --  run 15's stages again, from a clean checkout
   ===========================================================================

================================================================
Run 16: run 15's stages again from a clean checkout, new machine
================================================================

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

Sign-off step
=============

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
failed. ``slack``, ``drc``, ``lvs`` and ``electrical`` were not run on
this build; on run 15's identical stages they passed.

So run 16 has no verdict and wrote no ``runs/signoff.csv``. Its build
folder is kept outside the repository: while it lasts, ``make signoff
RECORD=1`` in the same folder runs only the sign-off step, since every
stage's inputs are unchanged. The whole run from a clean checkout takes
about 5 h 14 min for the flow and, from run 12, about 1 h 52 min for the
sign-off step, 7 h in all.

``runs/floorplan.png`` is drawn from this run's final database by
``make picture``.
