..
   ===========================================================================
   05_first_clock_tree.rst  --  first runs past placement
   ===========================================================================

======================================
Run 05: first runs past global placement
======================================

Commits 91727bc and 657aa1f (flow scripts as they were being written),
``make grt`` at 8 threads, on the RTL of 7478707 and then of da0444f. Two
faults stopped these runs before global routing. Neither run produced a
result that later runs use.

Detailed placement
==================

The first run with scan stitching stopped in the flow's detailed
placement:

::

   [WARNING DPL-0004] Placed in rows check failed (26).
    PHY_EDGE_ROW_515_1_Left_2484
    TAP_TAPCELL_ROW_515_1_7141
   [ERROR DPL-0033] detailed placement checks failed.

``flow/macros.tcl`` placed a hard blockage over the 0.12 um between the
top of the north banks (141.36 um) and the core's top edge (141.48 um).
The top row spans 141.21 to 141.48 um, so the blockage covered part of it
and every tap and end cell in it stood in a blocked site. CI never reached
detailed placement, so the fault stayed hidden through run 04. The
blockage is gone, because the top row is a full row with taps of its
own. The floorplan and placement stages ran again.

Bank clock pins
===============

The banks leave ``clk_core`` before the tree (``flow/cts_pre.tcl``),
because the tree builder would balance them with the 144 clock gates,
which sit hundreds of picoseconds ahead of the flops. The first version
of ``flow/cts_post.tcl`` joined each bank's clock pin to the net that
feeds the nearest ungated leaf buffer. Several banks up to 110 um apart
then shared one net, and the extra wire and pin load made it slow:

::

   cts_post: u_hash.g_hash_bank\[0\].u_hash_bank.u_ram     clock 1452.8 ps, registers  755.6 ps
   cts_post: u_ctu_buffer.g_ctu_bank\[2\].u_ctu_bank.u_ram clock  844.4 ps, registers  755.6 ps
   worst slack max -810.92
   worst slack min -763.18

Each bank now gets its own BUFx4 beside its clock pin, fed from the
ungated tree net that gives the nearest arrival to 40 ps before the
registers' mean. The estimate of buffer and wire (68 ps and 0.4 ps/um)
comes from the second attempt, where 30 ps and 0.15 ps/um left the banks
0 to 56 ps late.

Reset pin bound
===============

With the tree built, the reset pins' input delays count from the
registers' mean arrival, which ``-ignore_clock_latency`` does not remove:

::

   u_core_reset.stage1$_DFF_P_/D   -446.3 ps

The bound is now 1000 ps plus that arrival, so only the wire is bounded,
as before the tree.

=============================== =========== ===========
Bank clock, SS (ps)             Attempt 1   Attempt 3
=============================== =========== ===========
Registers' mean arrival         755.6       722.8
Earliest bank                   844.4       669.8
Latest bank                     1452.8      728.4
=============================== =========== ===========

Attempt 3 is run 06's clock tree.
