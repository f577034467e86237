..
   ===========================================================================
   18_mend_run.rst  --  run 17's database mended, and its sign-off run
   ===========================================================================

=====================================================================
Run 18: run 17's build with the mend stage, not signed off
=====================================================================

Run 17 built the repaired result link (061df1c) from an empty build folder
to the final database, with 6 router markers left at two M3 supply via
landings, and no sign-off run. Run 18 continues in run 17's build folder
(the clone of 061df1c at ``/var/cache``, moved forward to each commit
below by ``git checkout``): every stage up to the patch kept its result,
since none of their inputs changed (``platform: inputs unchanged`` to
``patch: inputs unchanged`` in the log), and the new mend stage, the trim
and the finishing stage ran on run 17's patched database (d7e0b0d,
``NUM_CORES=8``, routing at 14 threads). The sign-off step of ``make
signoff RECORD=1`` was started on the result and stopped a few minutes
in, before any group ended, because the trim had left one pin over the
slew limit (below); the sign-off command has not judged run 18.

The RTL of this run is 061df1c's. The commit after it rewrites two
check comments in ``rtl/amvr_link_out.sv`` and ``rtl/amvr_slice_acc.sv``
and changes no code or line: the synthesis stage run on that RTL in a
scratch clone wrote the same netlist (``1_2_yosys.v`` byte for byte once
the ``src`` attributes, which name the clone's path, are removed; 1,063 s
at one thread), so a clean checkout of that commit synthesizes what run
18 laid out.

What the sign-off command found on run 17's final database
==========================================================

``signoff run signoff/amvr.toml --only clocks`` on run 17's final
database (its own output folder; 4,038 s) failed two items besides the
router markers that the record of run 17 lists:

- ``port_skew/func``: at SS 10 of 365 port registers of ``clk_core``
  were more than 50 ps before the mean (``u_res_link.slice_outstanding``
  at 647.2 ps, mean 701.3 ps), the result link's registers behind
  ``res_ready`` other than the one that the routed repair had delayed;
  at TT and FF ``u_hash.read_issued[0]`` was 54.9 and 58.6 ps after the
  mean;
- ``slew/func/TT`` and ``slew/shift/TT``: 33 clock pins over 60 ps,
  72.97 ps at worst at ``u_res_link.slice_totals[4]``, on leaves of the
  result link's gated totals clock, which the patch would have split had
  it not been dropped.

The routed repair counts one register a port, at the end of the port's
worst path; sign-off counts every register on a port path. The mend
stage below counts them as sign-off does (366 and 65 registers of
``clk_core`` and ``clk_reg`` against sign-off's 365 and 64).

The mend stage
==============

``make mend`` (``flow/mend.tcl``, ``flow/mend_clock.tcl``) runs between
the patch and the trim. On run 17's database:

- markers: the 6 markers of the routed repair's routing, all at supply
  landings; three scan flops moved clear of the landings
  (``u_sched.u_interp.lane_pred[166]`` and ``[138]`` by one and two
  sites, ``u_sched.g_engine[2].u_satd.magnitude[3][57]`` 1.0 um and one
  row);
- slew: three clock leaves split (``u_pix_link.port_clk``, 63.6 ps at SS,
  and two leaves of ``u_res_link.totals_clk``, 77.4 and 71.6 ps) and
  three data nets (two of 90 and 86 loads behind ``BUFx10``, and
  ``net34706``, 2 loads, whose pin read over 300 ps);
- port registers: 366 of ``clk_core`` with a mean arrival of 710.9 ps
  at SS and 431.9 ps at FF, and 65 of ``clk_reg``; 11 of the result
  link's registers behind ``res_ready`` got 18 delay buffers (647.2 to
  654.3 ps at SS before, 673.0 to 696.6 ps after, timed without wire),
  and ``u_hash.read_issued[0]`` (768.2 and 491.7 ps at SS and FF) found
  no other leaf within 25 um behind the same clock gate nearer the mean,
  so a twin of its leaf buffer (``BUFx12``) beside it drives it alone
  (682.0 and 419.5 ps, without wire);
- 60 nets got new global routes, and the routing of every net ended with
  0 markers.

A first version of the stage, with the moves alone, took
``u_hash.read_issued[0]`` to a leaf of the gated totals clock; it was
stopped before routing, and a late register now moves only to a leaf
behind its own clock gate.

The first version routed only the changed nets, with every other wire
kept; its router stopped in its second pass with DRT-1231 (no access
point) at the D pin of ``u_sched.u_region.g_buffer[1].g_row[7].g_int.int_row[4][7]``,
a flop that the mend had not touched, as the patch's had on runs 13 and
14. The mend now routes every net again in a session of its own.

Stage times
===========

From ``build/flow/times.txt``: mend 3,229 s (extraction, edits and the
routing of every net), trim 1,268 s, final 834 s.

The trim's readings (kit extraction, ``func``, setup at SS and hold at
FF; the flow's readings, not sign-off)::

   trim: after the port clocks   worst slack max -29.4   min -6.3
   trim: after setup             worst slack max 3.8     min -6.3
   trim: after hold              worst slack max 3.8     min 4.3
   trim: after hold, slew violations 1, capacitance violations 0
   mend_split_9/A                        320.00  323.59   -3.59 (VIOLATED)

The trim's port-clock step sped up two late registers of ``u_pix_link``
(744.7 and 744.1 ps against a mean of 701.1 ps, to 733.0 and 731.8 ps).
Its setup step made 63 swaps and its hold step 8; its slew step took the
driver of ``mend_split_9``'s input net one step faster (374.2 to
323.6 ps) and stopped there, since it took each driver one step only.
The pin is the input of the twin that the mend gave ``net34706``: split
into two groups of one load, the net's long wire moved onto the input
net of its driver. Sign-off's ``electrical`` group holds every pin to
the library's 320 ps, so it would fail.

Sign-off
========

Not run on run 18. The trim now takes a driver up to two steps faster
(committed after run 18, not yet run). Splitting a net of two loads
moved its slew problem rather than mending it; the mend and the patch
still split such nets.

What stands: run 18's routing is free of markers, and the mend's clock
edits address the ``clocks`` items that sign-off failed on run 17's
final database; neither has been judged by the sign-off command. On run
17's final database the sign-off groups ``slack``, ``electrical``,
``sdc``, ``constrained`` and ``exceptions`` passed
(``--only slack,electrical,sdc,constrained,exceptions``, own output
folder; setup +5.418 ps, hold +4.670 ps), and ``clocks`` failed as
above.

The sign-off command's checks that CI runs (``design``, ``bench``,
``coverage``, ``mutants``) passed on 00d9824, whose RTL has the
rewritten comments: 14, 16, 3 and 2 items, with the survivors 26, 95 and
98 of ``tb/survivors.rst``.
