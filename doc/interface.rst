..
   ===========================================================================
   interface.rst  --  ports, records, registers and reset behaviour
   ===========================================================================

=========================================
Outcrop-AMVR interface specification
=========================================

Outcrop-AMVR (top module ``amvr``) takes 8x8 blocks from integer search,
refines each block's integer vector over an integer, a half-pel and a
quarter-pel ring by 8x8 Hadamard SATD, and returns one record per block.
Once per slice it decides the HEVC SCC integer-only vector flag and a
re-encode request. This document gives everything that is visible at the
ports and registers, so that the block can be verified from it alone.

1 Ports
=======

1.1 Port list
-------------

Every link is valid/ready. A beat transfers on a rising edge of
``clk_core`` where valid and ready are both high. Valid never waits for
ready, and once raised it stays high, with its data unchanged, up to and
including the edge of the transfer. Every input of the links and of the
register port is registered at the port, except ``res_ready``, which
decides at each edge whether the result link keeps its record or takes
the next one (section 3.6). Every output comes straight from a
flip-flop. The table lists all ports.

============== ===== ====== ========== ==========================================
Port           Dir   Width  Clock      Function
============== ===== ====== ========== ==========================================
clk_core       in    1      --         core clock, 1.0 GHz
clk_reg        in    1      --         register clock, 250 MHz, asynchronous
rst_core_n     in    1      async      core reset, active low
rst_reg_n      in    1      async      register-side reset, active low
desc_valid     in    1      clk_core   block descriptor link
desc_ready     out   1      clk_core
desc_data      in    64     clk_core   descriptor (section 2.1)
pix_valid      in    1      clk_core   current pixels link
pix_ready      out   1      clk_core
pix_data       in    64     clk_core   one block row of eight pixels
ref_valid      in    1      clk_core   reference window fill link
ref_ready      out   1      clk_core
ref_data       in    64     clk_core   header or eight reference pixels
res_valid      out   1      clk_core   result link
res_ready      in    1      clk_core
res_data       out   96     clk_core   block or slice-end record (section 3)
reg_req        in    1      clk_reg    register request
reg_ack        out   1      clk_reg    register acknowledge
reg_write      in    1      clk_reg    1 for a write
reg_addr       in    8      clk_reg    register index (section 4)
reg_wdata      in    32     clk_reg
reg_rdata      out   32     clk_reg
scan_en        in    1      --         scan shift enable
test_mode      in    1      --         scan test mode (reset bypass)
scan_in        in    48     --         chains 0 to 46 on clk_core, 47 on clk_reg
scan_out       out   48     --
============== ===== ====== ========== ==========================================

The ``desc_``, ``pix_`` and ``ref_`` pins lie on the north edge, the
``res_`` pins on the south edge, and the register port, clocks, resets and
test pins on the west edge. ``scan_en`` and ``test_mode`` must be held at
0 in functional operation.

The scan chains are inserted after synthesis. In the RTL ``scan_out`` is
0 and ``scan_in`` is not read, and ``scan_en`` only opens the clock
gates. The chains exist in the netlist, which shifts them as the
integration notes give it (*Outcrop-AMVR integration notes*, section 6).

1.2 Pixel and byte order
------------------------

A 64-bit beat of pixels holds eight 8-bit luma samples. Byte ``i``
(``data[8i+7:8i]``) is the sample in column ``i`` of the eight columns that
the beat covers, so byte 0 is the leftmost.

2 Input links
=============

2.1 Descriptor link
-------------------

One descriptor is sent for each 8x8 block, in coding order. Blocks of a
CTU come in z-order, and a CTU at the right or bottom picture edge carries
only the blocks that lie inside the picture. The descriptor fields are
listed below. Reserved bits must be 0.

======= =============== ====================================================
Bits    Field           Meaning
======= =============== ====================================================
2:0     blk_x           block column in the CTU, in units of 8 pixels
5:3     blk_y           block row in the CTU, in units of 8 pixels
7:6     --              reserved
15:8    mv_x            integer vector from integer search, signed, in pels
23:16   mv_y            integer vector, signed, in pels
24      pic_start       first block of a picture
25      slice_start     first block of a slice
26      slice_end       last block of a slice
27      ctu_last        last block of its CTU
28      int_assumed     integer-only flag that the encoder used for the slice
                        (read with slice_start)
29      replay          the slice is a re-encode of a slice already sent
63:30   --              reserved
======= =============== ====================================================

The block's z-order index is ``z = {blk_y[2], blk_x[2], blk_y[1], blk_x[1],
blk_y[0], blk_x[0]}``. A one-block slice has both ``slice_start`` and
``slice_end`` set. After a core reset the first descriptor normally
carries ``pic_start`` and ``slice_start``. Blocks that come ahead of the
first ``pic_start`` are handled as section 3.4 gives, and blocks ahead of
the first ``slice_start`` add to the zeroed accumulators of section 3.5.

2.2 Pixel link
--------------

The pixel link carries each block as eight beats, row 0 first, in the same
order as the descriptors. The n-th block on the pixel link belongs to the
n-th descriptor. Pixels are stored in a buffer of 128 block entries (two
CTUs), so the pixel link may run up to 128 blocks ahead of the block that
is being processed. ``pix_ready`` is low while the buffer is full.

2.3 Reference link
------------------

The reference window holds 128 x 128 luma samples around the current CTU.
Window rows and columns run from -32 to 95 relative to the CTU's top-left
sample. A window update is a header beat followed by data beats.

======= =========== =======================================================
Bits    Field       Meaning
======= =========== =======================================================
0       slide       0: full window, 2,048 data beats; 1: slide, 1,024 beats
63:1    --          reserved, 0
======= =========== =======================================================

A full window sends, for each window row ``w`` from 0 to 127 (CTU row
``w - 32``), the 16 groups of eight columns from left to right (group ``g``
covers columns ``-32 + 8g`` to ``-25 + 8g``).

A slide moves the window 64 columns to the right for the next CTU. It
sends only the 64 new columns, which are columns 32 to 95 relative to the
next CTU. The first 1,024 / 2 = 512 beats carry the left half of the new
columns (four groups, columns 32 to 63 of the next CTU) as rows 0 to 127,
four beats a row, left to right. The last 512 beats carry the right half
(columns 64 to 95) in the same order.

Updates and CTUs alternate. After reset the window is empty and the first
update is accepted at once. Each update serves exactly the blocks of the
next CTU, that is the blocks up to and including the next ``ctu_last``.
A block does not start until the update for its CTU is complete. Data
beats that would overwrite samples still needed are held off with
``ref_ready`` low, once the link's two-beat input buffer is full:

- the first half of a slide overwrites window columns -32 to -1 and is
  accepted once every block of the current CTU with z-order index below
  48 has read its region;
- the second half of a slide and every beat of a full window are accepted
  once the current CTU's ``ctu_last`` block has read its region.

2.4 Legal vectors and clamping
------------------------------

The block at CTU position ``(x0, y0) = (8 blk_x, 8 blk_y)`` reads an
18 x 18 region from ``(x0 + mv_x - 5, y0 + mv_y - 5)``, which covers every
sample that the three rings can use. A vector is legal when this region
lies inside the window. Blocks with z-order index 48 to 63 are processed
after the first half of a slide may have overwritten columns -32 to -1,
so their region must also stay at column 0 or to the right of it. The
legal ranges are therefore:

============== ========================== ==================
Axis           Lower bound                Upper bound
============== ========================== ==================
x, z < 48      -27 - x0                   83 - x0
x, z >= 48     5 - x0                     83 - x0
y              -27 - y0                   83 - y0
============== ========================== ==================

Every block can use at least 27 pels in each direction on each axis. The
unit clamps each component into its range, sets the record's ``clamped``
bit when either component changed, and counts the block in
``SNAP_CLAMPS``. All later steps use the clamped vector.

3 Function and result link
==========================

3.1 Interpolation
-----------------

A candidate vector ``(vx, vy)`` is given in quarter pels. The prediction
sample for block row ``r`` and column ``c`` lies at quarter position
``X = 4 (x0 + c) + vx`` and ``Y = 4 (y0 + r) + vy``, with integer parts
``ix = floor(X / 4)``, ``iy = floor(Y / 4)`` and fractions
``fx = X mod 4``, ``fy = Y mod 4``. With ``R(x, y)`` the window sample and
the HEVC luma filters

===== ===========================================
Frac  Taps k = 0 to 7
===== ===========================================
1     -1, 4, -10, 58, 17, -5, 1, 0
2     -1, 4, -11, 40, 40, -11, 4, -1
3     0, 1, -5, 17, 58, -10, 4, -1
===== ===========================================

the sample is

- ``R(ix, iy)`` when ``fx = fy = 0``;
- ``clip((sum_k F[fx][k] R(ix + k - 3, iy) + 32) >> 6)`` when only ``fx``
  is non-zero;
- ``clip((sum_k F[fy][k] R(ix, iy + k - 3) + 32) >> 6)`` when only ``fy``
  is non-zero;
- ``clip((sum_k F[fy][k] A(k - 3) + 32) >> 6)`` when both are non-zero,
  where ``A(j) = clip((sum_k F[fx][k] R(ix + k - 3, iy + j) + 32) >> 6)``.

``>>`` is an arithmetic shift and ``clip`` limits to 0 to 255. The
horizontal pass of a two-dimensional position is rounded to 8 bits before
the vertical pass, where the HEVC decoder keeps a 16-bit intermediate.
The prediction only scores candidates and is never reconstructed, and the
8-bit planes halve the interpolator's storage.

3.2 SATD
--------

The difference block is ``D(r, c) = cur(r, c) - P(r, c)``. With ``H`` the
8 x 8 Hadamard matrix in Sylvester order (``H1 = [1]``,
``H2n = [[Hn, Hn], [Hn, -Hn]]``), the transform is ``T = H D H`` and the
raw sum is the sum of ``|T(i, j)|`` over all 64 coefficients. The SATD is
``min(65535, (raw + 2) >> 2)``. The same 16-bit value is used for
selection, for the records and for the slice costs. With 8-bit samples the
largest SATD is 32,640, so the limit never takes effect.

3.3 Rings and selection
-----------------------

Vectors are in quarter pels and ``C = (4 mv_x, 4 mv_y)`` is the clamped
vector. The three rings are scored in order. The neighbour order is
``(-1,-1), (0,-1), (1,-1), (-1,0), (1,0), (-1,1), (0,1), (1,1)``.

========= ======= ============================== ==========================
Ring      Step    Candidates                     Best
========= ======= ============================== ==========================
integer   4       C, then C + 4n in neighbour    ``B_int``
                  order (9)
half      2       B_int + 2n in neighbour order  ``B_half`` over B_int and
                  (8)                            the 8
quarter   1       B_half + n in neighbour order  ``B_q`` over B_half and
                  (8)                            the 8
========= ======= ============================== ==========================

Each best is the candidate with the lowest SATD. On equal SATD the
earlier candidate wins, and a ring's centre (listed first) is earlier than
its neighbours.

3.4 Presence tables and hash hits
---------------------------------

Each block's hash is the CRC-16 with polynomial 0x1021, initial value
0xFFFF, no reflection and no final XOR, over its 64 current pixels in
raster order (row 0 column 0 first). Two tables of 65,536 bits, A and B,
are kept. Hash bits [15:14] select one of the table's four banks, bits
[13:6] the word and bits [5:0] the bit.

One table is the current table, into which every block inserts its hash,
and the other is the previous table, in which every block looks its hash
up. The block's ``hit`` bit is set when the bit is present in the
previous table and that table has been built since the last core reset.
Inserts are made one block at a time in block order, so a block sees the
bits of every earlier block.

After a core reset table A is current and neither table is built. At a
descriptor with ``pic_start`` set and ``replay`` clear, the tables swap
roles: the previous table becomes the current table and is cleared, and
the old current table becomes the previous table, which counts as built if
it was cleared at an earlier picture start. A ``pic_start`` with
``replay`` set leaves both tables as they are, so a re-encoded first slice
of a picture gets the same hits as its first pass. ``replay`` is read only
with ``pic_start``. If the first ``pic_start`` after a core reset carries
``replay``, lookups and inserts start without a swap. Blocks before the first
``pic_start`` after a core reset are neither looked up nor inserted.

3.5 Slice accumulation and decision
-----------------------------------

Each slice has four accumulators, cleared by the block that carries
``slice_start``:

============ ====== =====================================================
Accumulator  Width  Sum over the slice's blocks
============ ====== =====================================================
cost_int     36     SATD of B_int
cost_q       36     SATD of B_q
hits         20     hash hits
blocks       20     blocks
============ ====== =====================================================

At the block that carries ``slice_end`` the slice is decided with the
parameter set that was active when its ``slice_start`` block was accepted
(section 4.3):

- ``flag_hash = (blocks > 0) and (hits x 64 >= blocks x HASH_THR)``;
- ``flag_cost = cost_int x 256 <= cost_q x (256 + COST_BIAS)``;
- ``flag = flag_hash or flag_cost``;
- ``reencode = REENC_ENABLE and (flag != int_assumed) and
  (blocks >= REENC_MIN_BLOCKS)``.

``int_assumed`` is the bit of the slice's ``slice_start`` descriptor.
A block without ``slice_start`` adds to the open slice. After a core reset
the accumulators are zero and ``int_assumed`` is 0.

3.6 Result link
---------------

Every block gives one block record, in descriptor order. The block that
carries ``slice_end`` is followed at once by a slice-end record. Unused bits
are 0. A record is offered with ``res_valid`` high and stays offered, with
``res_data`` unchanged, until a rising edge where ``res_ready`` is high too.
The receiver may hold ``res_ready`` low for any number of cycles, and it
may wait for ``res_valid`` before it raises ``res_ready``. A record that is
ready is offered in the cycle after the previous transfer, so the link
can carry one record every cycle.

Block record (kind 0):

======= ============== ===================================================
Bits    Field          Meaning
======= ============== ===================================================
0       kind           0
6:1     z              z-order index of the block
14:7    int_x          B_int / 4, signed, pels
22:15   int_y          B_int / 4, signed, pels
38:23   int_satd       SATD of B_int
48:39   q_x            B_q, signed, quarter pels
58:49   q_y            B_q, signed, quarter pels
74:59   q_satd         SATD of B_q
75      hit            hash hit
76      clamped        the vector was clamped
95:77   --             0
======= ============== ===================================================

Slice-end record (kind 1):

======= ============== ===================================================
Bits    Field          Meaning
======= ============== ===================================================
0       kind           1
1       flag           integer-only vector flag for the slice
2       reencode       re-encode request
38:3    cost_int       slice integer cost
74:39   cost_q         slice quarter-pel cost
94:75   hits           slice hash-hit count
95      --             0
======= ============== ===================================================

4 Register port
===============

4.1 Protocol
------------

The register port is synchronous to ``clk_reg`` and uses a four-phase
handshake. The master raises ``reg_req`` with ``reg_write``, ``reg_addr``
and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. For a
read, ``reg_rdata`` is valid while ``reg_ack`` is high. The master then
lowers ``reg_req``, and the unit lowers ``reg_ack`` before it accepts the
next request. Unmapped addresses read 0 and ignore writes. A read, or a
write other than ``COMMIT`` and ``SNAPSHOT``, is acknowledged on the
second rising ``clk_reg`` edge that samples ``reg_req`` high (the third
when the request is raised in the first cycle after a register reset
ends).

4.2 Register map
----------------

Addresses are register indices. "Held" registers are written by software
and take effect only through ``COMMIT``. Snapshot registers show the
values captured by the last write of ``SNAPSHOT``.

======= ================== ===== ======= ===================================
Index   Name               Type  Reset   Content
======= ================== ===== ======= ===================================
0x00    ID                 RO    --      0x414D5652
0x01    STATUS             RO    2       [0] core logic in reset,
                                         [1] parameter copy to the core in
                                         progress, [2] last snapshot answered
                                         with zeros because the core was in
                                         reset
0x02    COMMIT             WO    --      any write commits the held set
0x03    SNAPSHOT           WO    --      any write captures the counters
0x08    HASH_THR           held  32      [6:0] hit share threshold, in 1/64
0x09    COST_BIAS          held  16      [7:0] cost bias, in 1/256
0x0A    REENC_ENABLE       held  1       [0] re-encode requests enabled
0x0B    REENC_MIN_BLOCKS   held  1       [19:0] fewest blocks for a request
0x10    SNAP_COST_INT_LO   snap  0       cost_int [31:0] of the open slice
0x11    SNAP_COST_INT_HI   snap  0       cost_int [35:32]
0x12    SNAP_COST_Q_LO     snap  0       cost_q [31:0]
0x13    SNAP_COST_Q_HI     snap  0       cost_q [35:32]
0x14    SNAP_HITS          snap  0       hits [19:0]
0x15    SNAP_BLOCKS        snap  0       blocks [19:0]
0x16    SNAP_TOTAL_BLOCKS  snap  0       blocks since core reset [31:0]
0x17    SNAP_CLAMPS        snap  0       clamped blocks since core reset
0x18    SNAP_SLICES        snap  0       slices decided since core reset
0x19    SNAP_REENCODES     snap  0       re-encode requests since core reset
======= ================== ===== ======= ===================================

Held registers keep only the bits listed and read back the value last
written, with unlisted bits 0. ``COMMIT`` and ``SNAPSHOT`` read 0, and
writes to read-only registers are ignored. The "open slice" values are the
accumulators of section 3.5: after a ``slice_end`` they keep the finished
slice's totals until the next block is accumulated. Counters since core
reset wrap at 2^32.

4.3 Parameter commit
--------------------

The register side keeps three sets of the four held parameters: the held
set that software writes, the committed set, and the core's sets (pending
and active). A write of ``COMMIT`` copies the held set into the committed
set and then copies the committed set into the core's pending set by a
four-phase handshake across the clocks. ``reg_ack`` for the ``COMMIT``
write rises once the core has taken the copy. The committed set changes
only by ``COMMIT`` and by the register-side reset, and never while a copy
to the core is in progress, so the core always takes a whole set that was
committed. Writes of held registers are acknowledged at once, also during
a copy, because they do not touch the committed set.

The pending set becomes the active set at the next accepted descriptor
with ``slice_start`` set, and that slice is decided with it. A commit that
completes before that descriptor is accepted applies to that slice,
otherwise to the next one. Which of the two happens is free when the
commit and the descriptor meet, and every slice is decided with one whole
committed set.

The first ``slice_start`` accepted after a copy claims the copied set
until that slice's first block has been accumulated. A copy (a
``COMMIT`` or a reload) is taken, and a ``COMMIT`` acknowledged, at once
when no set is claimed. A newer copy replaces an unclaimed pending set.
While a set is claimed, the copy waits until the claiming slice's first
block has been accumulated. That block needs every block accepted ahead
of it, its own window update and pixels, and room on the result link.
The reference and pixel links must therefore never wait for a
``COMMIT``'s acknowledge. A ``COMMIT`` write while the core logic is in
reset is acknowledged at once, and the reload delivers the set.
``STATUS[1]`` is 1 from the write of ``COMMIT``, or from the start of
either reset, until the core has taken the copy.

A ``COMMIT`` or ``SNAPSHOT`` while the core logic is in reset is
acknowledged on the third rising ``clk_reg`` edge that samples ``reg_req``
high (the fourth when the request is raised in the first cycle after a
register reset ends). The register side sees a core reset by the second
``clk_reg`` edge after the core logic enters it. After a core reset,
``desc_ready`` rises within 4 ``clk_reg`` and 4 ``clk_core`` cycles of the
reset's end.

After either reset ends the committed set is copied to the core again
(the reload). After ``rst_core_n`` the reload sets both the pending and the
active set, and ``desc_ready`` stays low until it is complete. After
``rst_reg_n`` the committed set holds the reset values, and the reload
makes them pending in the core, active from the next slice start. A
``COMMIT`` write during a reload waits for it.

4.4 Counter snapshot
--------------------

A write of ``SNAPSHOT`` captures every counter of section 4.2 at one
``clk_core`` edge and copies them into the snapshot registers by a
four-phase handshake. ``reg_ack`` for the write rises once the copy is
done, so the reads that follow see one consistent moment, also for the
two halves of a 36-bit cost. A block result that meets the capture is
either fully in every counter or in none. While the core logic is in
reset the write is acknowledged at once, the snapshot registers are set to
0 and ``STATUS[2]`` is set. The capture waits while a slice decision is in
progress, so that ``SNAP_SLICES`` and ``SNAP_REENCODES`` agree with the
cost counters. The next snapshot taken from a running core
clears ``STATUS[2]``.

5 Resets
========

5.1 Core reset
--------------

``rst_core_n`` is sampled by three flip-flops of ``clk_core``. The third
acts as a synchronous reset of every core register, clock gates forced
open. The second resets the ready and valid flip-flops of every link, so
they enter reset one cycle before the logic behind them and leave it one
cycle before it. No link accepts or offers a beat while that logic is in
reset, and the first beat after a reset lands on the logic's first
running edge. Beats that transfer
on the first three rising ``clk_core`` edges after ``rst_core_n`` falls
are discarded, and from the fourth edge on every ``_ready`` and
``res_valid`` is low until the reset has ended. The reset ends on the
third rising ``clk_core`` edge after ``rst_core_n`` rises, so these outputs
are also low on the first three edges after the release.
The core reset clears the reference window, the pixel buffer, every block
in flight, the accumulators and counters, and the presence tables' built
state, and it ends every handshake with the register side. The link
partners restart with a full window update and a descriptor that carries
``pic_start`` and ``slice_start``. The register side keeps its registers;
it sees the core reset through a synchronizer, answers snapshots with
zeros, and reloads the core when the reset ends.

5.2 Register reset
------------------

``rst_reg_n`` is synchronized to ``clk_reg`` in the same way, so
``reg_ack`` is low from the fourth rising ``clk_reg`` edge after
``rst_reg_n`` falls until at least the third rising edge after it rises.
The reset first returns the register side's half of every handshake to
idle, and resets the held and committed sets two ``clk_reg`` cycles later,
after the core has stopped copying. The core sees the register reset
through a synchronizer, returns its half of every handshake to idle and
keeps working with its active set. When the reset ends, the
reload copies the reset values to the core (section 4.3).

5.3 Minimum lengths
-------------------

Either clock may run slower than its nominal frequency, provided that
``clk_core`` stays faster than ``clk_reg``. Both clocks must run during
either reset. The minimum lengths cover the
synchronizers, the forced-open clock gates, the deepest pipeline, and the
other domain's synchronizer and handshake return.

=========== ======================================= ======================
Reset       Minimum low time                        At nominal clocks
=========== ======================================= ======================
rst_core_n  32 clk_core cycles and 8 clk_reg cycles 32 ns
rst_reg_n   8 clk_reg cycles and 32 clk_core cycles 32 ns
=========== ======================================= ======================

An access in the first cycle after a reset ends is legal: a request or a
beat that is presented then is held until the port's ready or acknowledge
rises.

5.4 Test mode
-------------

With ``test_mode`` high, each reset pin resets its domain directly,
without the synchronizer, so that scan capture can control it. While the
pin is low, the handshake outputs of its domain are low from the first
rising edge of its clock: ``desc_ready``, ``pix_ready``, ``ref_ready``
and ``res_valid`` for ``rst_core_n``, and ``reg_ack`` for ``rst_reg_n``.

6 Ordering where requests meet
==============================

The table gives the outcome wherever two requests can meet on one
address or resource.

================================ ==========================================
Case                             Outcome
================================ ==========================================
two blocks on one presence-table inserts are serialized in block order;
word                             both bits are set and the later block's
                                 read sees the earlier block's bit
commit against a slice start     the slice uses either the old or the new
                                 whole set; which one is free
snapshot against a block result  the result is in every captured counter or
                                 in none
snapshot against a core reset    a snapshot that has reached the core before
                                 its reset completes with captured values;
                                 otherwise it completes with zeros and
                                 STATUS[2]; the port never waits for the
                                 reset to end
slide against region reads       a reference word is written only after
                                 every block that may read it has read its
                                 region (section 2.3)
slice end under back-pressure    the slice is decided within 8 cycles of its
                                 last SATD result; the slice-end record
                                 waits in the output buffer, and records
                                 keep their order
register write against a reset   a request that has not been acknowledged
                                 when rst_reg_n falls is lost, and the
                                 master repeats it after the reset
================================ ==========================================

7 Timing at the ports
=====================

The table gives the rates and latencies that are seen at the ports.

==================================== ======================================
Quantity                             Value
==================================== ======================================
block interval, window resident      at most 52 cycles at N = 4, 36 at
(``block_cycles``)                   N = 6 and 28 at N = 8
block interval, CTU stream with      at most 64 cycles
slides (``stream_block_cycles``)
slice cost accumulation              one cycle
slice decision                       at most 8 cycles after the slice's
                                     last SATD result
slice-end record after the last      at most 7 cycles, with res_ready high
block record of the slice
==================================== ======================================

N is the parameter ``SATD_ENGINES`` of ``amvr`` (4 to 8), which is 4 in
the delivered design. The block interval is the mean interval between
block records over any 48 consecutive blocks of one CTU, with pixels and
window loaded ahead and ``res_ready`` high. The CTU stream interval is
the mean interval between block records over three consecutive CTUs
after the first, each after a slide, with every link at full rate and
``res_ready`` high.
