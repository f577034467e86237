..
   ===========================================================================
   19_signoff_run.rst  --  run 18's build trimmed again and signed off,
   release 1.3's run
   ===========================================================================

=======================================================================
Run 19: run 18's build from the trim on, signed off, release 1.3
=======================================================================

Run 18 left one pin, ``mend_split_9/A``, at 323.6 ps against the 320 ps
slew limit, because its trim took the driver of that pin's net one
threshold-voltage step faster and no further. The trim now goes up to
two steps. Run 19 continues run 18's build folder (the clone at
``/var/cache`` that holds runs 17 and 18) with that change and runs the
whole sign-off step on the result.

The commit of this run
======================

Run 19 was built at 694bb1d: the RTL and flow of d7e0b0d (run 18) with
the trim change of 43dfe7c. The stage stamps hash the RTL's text, and
00d9824 on main rewrote two check comments, so a checkout of main would
have run every stage again from synthesis. 694bb1d keeps d7e0b0d's RTL
text; main takes it in by the merge 00da44f, which changes no file of
main. The RTL at main differs from 694bb1d's in those two comments
only: synthesis of that RTL wrote run 17's ``1_2_yosys.v`` byte for
byte once the ``src`` attributes, which name the clone's path, were
removed (run 18's record). A clean checkout of main therefore
synthesizes the netlist of this run; the stages after synthesis were not
run again from it.

``make signoff RECORD=1 NUM_CORES=8 ROUTE_CORES=14`` was started in the
clone at 14:38. Every stage up to the mend kept its result
(``platform: inputs unchanged`` to ``mend: inputs unchanged`` in the
log); the trim (1,157 s) and the finishing stage (660 s) ran again, and
the sign-off step started at about 15:08. The sign-off command ended at
17:11 (2 h 03 min at ``-j 6``) and ``make signoff`` at 17:18 with
``make signoff: 8 passed, 0 failed``. Nothing was pulled into the clone
during the run.

The trim
========

The trim made the same port-clock and setup moves as in run 18 (two
clock buffers of ``u_pix_link``'s late port registers to SLVT, 63 swaps
for setup, 9 swaps on 8 cells for hold). Its slew step took the driver of
``mend_split_9``'s input net from RVT to LVT in its first round and to
SLVT in its second::

   trim: slew round 0, 4 pins over the limit, 1 drivers faster, 0 undone for hold; 1 pins over after it
   trim: slew round 1, 1 pins over the limit, 1 drivers faster, 0 undone for hold; 0 pins over after it
   trim: after hold
   worst slack max 3.8
   worst slack min 4.3
   trim: after hold, slew violations 0, capacitance violations 0

The readings are the trim's (kit extraction, setup at SS and hold at
FF), not sign-off.

Sign-off
========

The sign-off command's closing lines (``build/flow/signoff_base.log``)::

   figures: bench_block_cycles=51.05 bench_stream_block_cycles=59.25 bench_cycles=26399 synth_cells=1.727e+05 die_area_um2=81003 core_area_um2=77949 cell_area_um2=28380 wire_length_um=1.3693e+06 power_mw=166.55 period_ns=1 setup_slack_ns=0.003764 hold_slack_ns=0.004115 timed_endpoints=1.2931e+05 exceptions=16 excepted_endpoints=1276 max_delays_ns=3.9297
   SIGNOFF PASS amvr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Each group's result, from ``build/signoff/amvr/report.json``
(``scripts/record_tables.py``; time is when the group ended, counted
from the start of the sign-off command):

=========== ====== ============ ========
Group       Result Items passed Time (s)
=========== ====== ============ ========
lock        N/A    0 of 0       0
design      PASS   14 of 14     114
bench       PASS   16 of 16     90
coverage    PASS   3 of 3       178
mutants     PASS   2 of 2       1,300
gatesim     PASS   24 of 24     913
size        PASS   2 of 2       63
equiv       PASS   6 of 6       284
rtl         PASS   7 of 7       1,341
structure   PASS   7 of 7       108
crossings   PASS   7 of 7       435
frozen      N/A    0 of 0       0
placement   PASS   4 of 4       301
macros      PASS   7 of 7       2,278
grid        PASS   7 of 7       1,271
routing     PASS   7 of 7       7,412
antenna     N/A    0 of 0       64
power       PASS   4 of 4       2,808
ir          PASS   2 of 2       6,573
drc         PASS   3 of 3       4,376
lvs         PASS   7 of 7       3,457
corners     PASS   11 of 11     3,199
parasitics  PASS   3 of 3       3,189
slack       PASS   36 of 36     3,197
clocks      PASS   16 of 16     5,927
electrical  PASS   13 of 13     3,185
sdc         PASS   21 of 21     5,928
constrained PASS   19 of 19     5,927
exceptions  PASS   3 of 3       5,926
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
release run below compares ``lock`` and ``record``.

Main figures of the groups (sign-off, extracted parasitics):

- ``slack``: setup +3.764 ps at SS (``u_sched.u_region.frac_a_reverse[2]``
  to ``u_sched.u_interp.a_words[443]``), +135.2 ps at TT and +200.3 ps
  at FF (both at ``res_ready`` into the result link's output clock-gate
  enable); hold +14.5 ps at SS, +12.8 ps at TT and +4.115 ps at FF
  (``scan_in[9]`` into the scan input of
  ``u_sched.u_region.g_buffer[1].g_row[15].frac_row[7][3]``), the same
  in ``shift``, whose setup is +797.2 ps at SS.
- ``res_ready`` (15 endpoints, 500 ps input budget), from the sign-off
  timing tables (``timing/func/CORNER/sta.tsv``): setup +18.8 ps at SS
  (``u_res_link.u_out_gate.u_icg/ENA``), +135.2 ps at TT, +200.3 ps at
  FF; hold +52.1 ps at SS, +32.8 ps at TT, +19.8 ps at FF.
- ``clocks``: port-register skew of ``clk_core`` 38.3 ps at SS,
  40.9 ps at TT and 42.3 ps at FF against 50 ps, each at
  ``u_hash.read_issued[0]``, 0 of 365 port registers over (``clk_reg``
  7.6 ps against 200 ps, 0 of 64 over); clock-pin slew 57.0 ps at TT
  against 60 ps (``u_res_link.slice_totals[78]``); mean arrival of
  ``clk_core`` 701.1 ps at SS.
- ``electrical``: no pin over the slew or capacitance limit at any
  corner (worst slew 0.3015 ns at ``bank_clock_buffer_14/A`` at SS
  against 0.32 ns).
- ``routing``: 0 opens of 190,391 signal nets, 0 shorts, 0 rule
  violations, 0 router markers, 1,369,342 um of wire, nothing above M7;
  ``drc``: 258 rules of the deck, 0 violations, run on 171 of the die's
  855 windows as the tool draws them (the other windows were not
  checked by the deck in this run); ``lvs``: 0 shorts, 0 opens of
  190,393 nets, every one of the 475 ports labelled (metal and vias
  traced to the cells' pins; the kit has no LVS deck and no device was
  extracted).
- ``ir``: 2.35% (16.5 mV) on VDD and 2.12% (14.9 mV) on VSS at the
  workload's 166.5 mW (``power``: 100% of 662,161 pins annotated).
- ``size``: 161,034 cells, buffers and ties aside (172,701 synthesized
  cells in ``runs/signoff.csv``); ``placement``: die 562.777 by
  143.934 um (81,002.7 um2), cell area 28,379.5 um2; ``goals``: 51.05
  cycles a block, 59.25 a block in the CTU stream, die area 81,003 um2
  (rounded) against at most 81,003.
- ``gatesim``: the 12 bench tests on the synthesized and the final
  netlists, ``test=regmap +receiver=echo`` and ``test=starve
  +receiver=toggle`` among them, each from four start states.

Project checks, all passed (``make signoff`` steps):

- ``check-final``: outline as frozen, banks, pins by edge, 31,443 scan
  flops in 48 chains of 398 to 669, 144 clock gates, straps M6 23.5%
  and M7 24.8% of the tracks, SLVT 14,258 of 190,756 cells (7.5%);
- ``check-gds-layers``: no shape on M8, M9, V7 or V8;
- ``fourstate``: the control outputs known over 400 ``clk_core``
  cycles after reset;
- ``scan-shift``: ``SCAN_SHIFT PASS: 48 chains, 31443 flops, 733-bit
  pattern intact at 5.0 ns``;
- ``views-timing``, ``views-ir`` and ``views-check`` (26 files).

Hand-off views
==============

Excerpt of ``build/views/summary.rpt`` (``make views``; worst slack with
extracted parasitics, ps)::

   Mode   Corner   Check     Worst slack            TNS    Failing
   func   slow     setup             3.8            0.0          0
   func   slow     hold             14.5            0.0          0
   func   typical  setup           135.2            0.0          0
   func   typical  hold             12.8            0.0          0
   func   fast     setup           200.3            0.0          0
   func   fast     hold              4.1            0.0          0
   shift  slow     setup           797.2            0.0          0
   shift  slow     hold             14.5            0.0          0
   shift  typical  setup           862.8            0.0          0
   shift  typical  hold             12.8            0.0          0
   shift  fast     setup           899.6            0.0          0
   shift  fast     hold              4.1            0.0          0

Port budgets and clocks, from ``build/views/timing/func_slow.rpt``::

   Group                    Ports    Delay max    Delay min  Setup slack   Hold slack
   desc input clk_core         65          450            0        157.4         65.3
   desc output clk_core         1          400            0        365.4        161.3
   pix input clk_core          65          450            0         56.4         68.2
   pix output clk_core          1          400            0        290.0        230.7
   ref input clk_core          65          500            0         49.5         91.1
   ref output clk_core          1          400            0        411.0        124.0
   reg input clk_reg           42         1800            0       1977.1         48.5
   reg output clk_reg          33         1800            0       2008.3        101.4
   res input clk_core           1          500            0         18.8         52.1
   res output clk_core         97          400            0        326.3        120.5

   clk_core, period 1000 ps, propagated
     mean arrival at the registers      701.1 ps
     insertion delay, registers         602.6 to 824.7 ps, 31045 pins
     insertion delay, banks             596.2 to 782.2 ps, 20 pins
     clock-pin slew, worst              68.2 ps at u_sched.u_window.g_ref_bank[2].u_ref_bank.u_ram/clk

   clk_reg, period 4000 ps, propagated
     mean arrival at the registers      228.6 ps
     insertion delay, registers         204.0 to 257.0 ps, 398 pins

The worst clock-pin slew of the SS report, 68.2 ps at a bank's clock
pin, is at the slow corner; the specification's 60 ps limit, which the
sign-off ``clocks`` group reads, is at the typical corner (57.0 ps). The
views' port-register lines count the register at the end of each port's
worst path (353 at SS), the sign-off command every register on a port
path (365).

IR report (``build/views/ir/ir.rpt``, 166.5 mW: cells 50.0 mW, the 20
banks 56.6 mW from their model plus 3 mW each)::

   IR VDD: worst drop 16.41 mV, 2.34% of 0.70 V, average 10.01 mV
   IR VSS: worst drop 14.66 mV, 2.09% of 0.70 V, average 8.21 mV

The views' timing reports note 1,985 drivers without parasitics in
their SPEF. The sign-off ``parasitics`` group found 0 of 190,343 loaded
nets without parasitics at each corner; which drivers the views' count
holds was not traced in this run.

Margins
=======

The margins are small: setup +3.764 ps at SS and hold +4.115 ps at FF,
clock-pin slew 3.0 ps under its limit at TT and port-register skew
7.7 ps under its limit at FF. ``u_hash.read_issued[0]`` is the latest
port register at every corner, on the twin leaf buffer that the mend
gave it.

Known weakness
==============

The mend and the patch split a net of two loads as they split a large
one: in run 18 the mend cut ``net34706`` (2 loads) into two groups of
one, which moved the long wire onto the input net of the driver's twin
(``mend_split_9``). The trim's second Vt step closed that pin here; the
split itself stays as the stages make it.

Release run
===========

After the record, ``runs/signoff.csv`` was committed (2c68cce, with
``signoff/pending`` emptied) and ``signoff run signoff/amvr.toml
--release -j 8`` was started on the same build from the project's
checkout, with an output folder of its own, at 17:14.

The two commits made in that checkout while it ran changed documents
and records only. It ended at 19:10 (1 h 56 min), with a CI run of a clean clone beside
it at low priority for part of that time. Its closing line::

   SIGNOFF PASS amvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group that passed in the record passed again; ``lock`` passed (2
of 2) and ``record`` passed (18 of 18: the figures equal
``runs/signoff.csv``). The figures line is the record's, unchanged.

``runs/signoff.csv`` is this run's ``--record``, unedited.
``runs/floorplan.png`` is drawn from this run's final database by
``make picture``.
