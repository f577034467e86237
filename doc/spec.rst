..
   ===========================================================================
   spec.rst  --  design specification, floorplan and clocking
   ===========================================================================

=======================================
Outcrop-AMVR design specification
=======================================

1 Design
========

Outcrop-AMVR is the adaptive motion-vector-resolution decision unit of an
8K HEVC screen-content encoder. The encoder has two pipes with one unit
each. For every 8x8 block the unit refines the vector of integer search
over the 3x3 integer ring and the half-pel and quarter-pel rings around
the ring winners, scoring each candidate by 8x8 Hadamard SATD. Per slice
it sums the best integer and best quarter-pel SATD and counts blocks whose
CRC-16 hash was present in the previous picture, and from these it
decides the HEVC SCC integer-only vector flag and a re-encode request.

The behaviour at the ports, the records and the register map are
specified in the interface specification (*Outcrop-AMVR interface
specification*). This document gives the structure, the clocking, the
memories, the floorplan and the power grid, and derives their sizes and
margins.

The design is one flat level, ``amvr``, built in ASAP7 on a reduced
seven-layer stack (M1 to M7, no M8, M9, V7 or V8) and timed at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C).

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Both clocks enter at the west end and are asynchronous to each other.
The table gives the periods of the two timed modes.

========== ============ ============ ====================================
Clock      func         shift        Domain
========== ============ ============ ====================================
clk_core   1.000 ns     5.000 ns     datapath, memories, links, decision
clk_reg    4.000 ns     5.000 ns     register port, its side of crossings
========== ============ ============ ====================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Hold
is met at the slow and at the fast corner. On-chip variation is 5% early
and late on cells and nets, and 10% on the SRAM banks, which have a
typical timing view only.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 by case analysis and
both clocks run at 200 MHz. The tester holds both reset pins inactive
while it shifts, so ``rst_core_n`` and ``rst_reg_n`` are 1 by case
analysis in that mode too. In ``func`` ``scan_en`` and ``test_mode`` are 0.

Every flip-flop is a scan flip-flop. The chain count follows the flop
count: the first placement held 30,617 flops in ``clk_core``, and at most
800 a chain that needs 39 chains, so the ports carry 48 chains, 0 to 46
in ``clk_core`` (37,600 flops at most) and 47 in ``clk_reg``. No chain
crosses a clock domain or ends on a synchronizer's first stage. Every
clock gate is an ``ICGx1_ASAP7_75t_R`` whose test enable is ``scan_en``.

All scan ports lie on the west edge, each chain's input and output side
by side. The chains are stitched on the global placement. The flops of
``clk_core`` are cut by height into one band for each chain, and a chain
runs east along the lower half of its band and back west along the upper
half, so that it starts and ends near its ports. Inside each 20 um of a
band the flops behind one clock gate follow each other, so that few links
join branches with different insertion delays.

Each interpolator lane has a clock gate of its own. It is open for the
``clk_core`` edge that takes a column into the lane and for the two edges
after it, which carry the column through the lane's three register stages.
Outside reset and scan shift the gate is closed at every other edge, and an
idle lane holds its last prediction.

2.2 Resets
----------

Each domain has an active-low reset pin, ``rst_core_n`` and ``rst_reg_n``.
The pin is sampled by three plain flip-flops of its own clock. The first
two synchronize it and the third drives the synchronous reset of the
domain. The links' ready and valid registers take their reset from the
second, one cycle ahead of the logic, so that ready is low from the first
edge at which the logic is in reset. A synchronous reset is
used because no ASAP7 scan flip-flop has an asynchronous reset and the
design is fully scanned. In ``test_mode`` the pin drives the reset
directly so that capture can control it. Every clock gate of registers
that have a reset value is forced open while its domain's reset is
asserted, so that gated registers see the reset edges. The register
port's snapshot, capture and read-data registers have no reset value, and
their gates stay closed in reset, because the capture belongs to the
other clock domain and may only be sampled under the synchronized
acknowledge. They read as 0 from a register reset until the next
``SNAPSHOT`` that the running core answers.

2.3 Crossings
-------------

Every crossing between the two clocks is a four-phase handshake whose
request and acknowledge pass through two-flip-flop synchronizers. The
data of a crossing (the committed parameter set, the counter snapshot) is
held stable from before the request rises until the acknowledge has been
seen, so it is a qualified crossing. Each domain also receives the other
domain's reset through a synchronizer and returns its half of every
handshake to idle. The register side clears its committed set two
``clk_reg`` cycles after its own reset, after the core can no longer be
copying it.

The table lists the crossings.

================== ============ =========== ==================================
Crossing           From         To          Scheme
================== ============ =========== ==================================
commit request     clk_reg      clk_core    synchronizer
commit acknowledge clk_core     clk_reg     synchronizer
parameter set      clk_reg      clk_core    qualified by the commit request
reload request     clk_core     clk_reg     synchronizer
snapshot request   clk_reg      clk_core    synchronizer
snapshot acknowl.  clk_core     clk_reg     synchronizer
counter snapshot   clk_core     clk_reg     qualified by the snapshot ack.
core reset state   clk_core     clk_reg     synchronizer
register reset     clk_reg      clk_core    synchronizer
reset pins         pin          own clock   reset synchronizer
================== ============ =========== ==================================

3 Memories
==========

The block holds 20 single-port ``fakeram_256x64`` banks of ASAP7
(16.72 x 42.00 um, pins on the left edge on M4, 218 ps clock to output,
50 ps setup and hold). Their total area is 20 x 702.24 = 14,045 um2. Every
bank output is registered beside the bank before any logic. The
memories' Liberty view is typical only, so timing through them carries a
10% derate and figures that rest on it are estimates.

The table lists the banks.

============== ====== ========================== ===============================
Instance       Banks  Content                    Access
============== ====== ========================== ===============================
u_ref_bank     8      reference window, 128 x    region reads, 2 rows a cycle;
                      128 luma, 2,048 words      window writes, 1 word a cycle
u_ctu_bank     4      current pixels, 128 block  1 write a cycle from the pixel
                      entries of 8 words         link; 8 reads per block
u_hash_bank    8      presence tables A (0 to    1 lookup and 1 read-modify-
                      3) and B (4 to 7)          write per block; 256-cycle clear
============== ====== ========================== ===============================

3.1 Reference window
--------------------

The window holds 128 x 128 luma as 2,048 words of eight samples. The
word of window row ``w`` and physical column group ``G`` (0 to 15) lies
in bank ``(G + w) mod 8`` at address ``2w + G[3]``. The logical group
``g`` (window columns ``-32 + 8g`` to ``-25 + 8g``) is stored in physical
group ``G = (g + base) mod 16``. ``base`` is 0 after a full window and
advances by 8 with each slide, so the window is circular in x and a slide
writes only the 64 new columns.

A region row of 18 samples spans at most four consecutive groups, which
lie in four distinct banks, and rows ``w`` and ``w + 4`` use disjoint
banks. Two region rows are therefore read in each cycle, and an 18-row
region in ten cycles.

A slide replaces logical groups 0 to 7. With vectors inside their legal
range (interface specification, section 2.4), groups 0 to 3 (window
columns -32 to -1) are read only by blocks with z-order index below 48,
so the first 512 words of a slide are written as soon as block 47 has
read its region, while the last quadrant is processed. The other 512
words follow once the CTU's last block has read its region.

3.2 Presence tables
-------------------

Each table is 65,536 bits in four banks. Hash bits [15:14] select the
bank, [13:6] the word and [5:0] the bit. The macro has no bit mask, so an
insert is a read, a bit set and a write. Inserts are serialized one block
at a time, so a later block reads the word that an earlier one wrote. At
a picture start the new current table is cleared in 256 cycles, with its
four banks written together.

3.3 Current pixels
------------------

The four CTU banks hold 1,024 words, 128 block entries of eight rows,
which is two CTUs. The pixel link fills entries in arrival order while
earlier entries are read, and an entry is freed when its block has been
read.

4 Units
=======

The RTL has one module per file. Memories, clock gates and synchronizers
are reached only through the wrappers ``amvr_sram``, ``amvr_clock_gate``,
``amvr_sync`` and ``amvr_reset_sync``. The table lists the units.

================= =================== ========================================
Unit              Module              Contents
================= =================== ========================================
Input links       amvr_link_in (x3)   two-entry buffer at each north link
Descriptors       amvr_desc           z index, clamping, block read, job issue
                                      after the hash step, per-block queue
CTU buffer        amvr_ctu_buffer     banks u_ctu_bank[0..3], 128 block entries
Hash unit         amvr_hash           CRC-16, presence tables in banks
                                      u_hash_bank[0..7], swap, clear, replay
Search datapath   amvr_sched          block slots, round planner, ring
                                      selection, N engines
Reference window  amvr_ref_window     banks u_ref_bank[0..7], skewed mapping,
                                      update and slide rules
Crossbar          amvr_xbar           bank outputs registered at the bank,
                                      rotated and shifted into region rows
Region buffers    amvr_region         integer and fractional source rows
Interpolator      amvr_interp         shared horizontal bank, phase planes,
                                      one lane per engine
SATD engines      amvr_satd (x N)     8x8 Hadamard, one column per cycle
Slice sums        amvr_slice_acc      36-bit costs, hits and blocks
Decision          amvr_decide         flag and re-encode request
Result link       amvr_link_out       record buffer and output register
Registers         amvr_regs           register port, parameter sets, commit,
                                      reload and snapshot handshakes
================= =================== ========================================

4.1 Search datapath
-------------------

All engines work in lockstep rounds of eight cycles, one candidate each.
A candidate is streamed by columns: the SATD of the transposed difference
block equals that of the block, so the current block is stored transposed
and every lane delivers one column of eight predicted samples per cycle.

A ring's phase planes are three planes of 8 columns by 16 rows, one for
each horizontal position of the ring, made by the shared horizontal bank
from the region rows that the ring needs. The planes turn by one column
per cycle during a round, so every lane finds column ``t`` at the same
place in cycle ``t``. A lane cuts a 15-row slice from the column that its
candidate needs, and its eight vertical filters turn the slice into one
column of the prediction. Integer and purely horizontal candidates pass
the filters unchanged.

The round planner takes candidates oldest block first and, inside a
block, in ring and candidate order. A block's next ring starts when the
previous ring's best is known, so the next block's integer ring fills the
rounds in between. Each block slot keeps its running best and selects
the ring's best by SATD and candidate order, as the interface
specification requires for ties.

5 Throughput
============

Each block has 25 candidates (9 integer, 8 half-pel and 8 quarter-pel)
of eight engine cycles each, 200 engine cycles in all. With N engines in
lockstep rounds the steady interval is ``200 / N`` cycles when every round
is full, plus the rounds that ring chaining leaves partly empty. The
specification's figures are 52 cycles at four engines, 36 at six and 28
at eight.

A CTU stream adds the window slides. A slide writes 1,024 words at one
word per cycle. Its first 512 words replace columns that only blocks 0 to
47 read, so they are written while the last quadrant is processed, and
only the second 512 words stall the next CTU. That gives about
``64 B + 512 - (blocks in flight)`` cycles per CTU, where B is the block
interval above, under the
64 cycles per block that one 8K30 pipe needs at every N from 4 to 8.

The workload run of the testbench measures both figures
(``FIGURE block_cycles``, the mean interval between block records over 48
consecutive blocks inside a CTU, and ``FIGURE stream_block_cycles``, over
three CTUs with slides and pixel loads).

6 Timing plan
=============

At SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, about
820 ps of each 1.0 ns cycle remain for logic and wire. Every SRAM output
is registered beside its bank before the crossbar. The crossbar, the
horizontal and vertical filter trees and the Hadamard butterflies each
have their own register stage. The slice accumulators add a block's SATD
in one cycle with a 16-bit adder whose carry selects the upper 20 bits or
their precomputed increment. The decision keeps two running balances that
each block updates, so no multiply is left for the slice end.

The slice decision has eight cycles from the slice's last SATD result.
They are spent as the table shows.

============================== =======
Step                           Cycles
============================== =======
ring best selection            2
accumulation                   1
balances and compare           2
decision register              1
spare                          2
============================== =======

Synthesis maps with LVT as first Vt, with RVT and SLVT allowed, and the
share of SLVT cells is held at 28% or less.

7 Floorplan
===========

The outline is a 4:1 strip between integer search to the north and mode
decision to the south. It was fixed at RTL freeze from the netlist that
synthesis made of the frozen RTL: 37,425 um2 of cells and banks at 48%
utilization give a core of 77,949 um2. A 4:1 core of that area is 558.4 um
wide and 139.6 um tall, which the rows round to 10,341 sites of 0.054 um and
517 rows of 0.27 um. A margin of 2.16 um (eight rows) surrounds the core.
The table gives the frozen outline, which the flow sets as coordinates and
the floorplan check compares.

======== ==================================== ===========
Box      Corners (um)                         Area (um2)
======== ==================================== ===========
Die      (0, 0) to (562.777, 143.934)         81,002.7
Core     (2.16, 2.16) to (560.574, 141.75)    77,949.0
======== ==================================== ===========

A later change of the RTL moves the utilization, not the outline. The
specification's limit on the die area (81,003 um2) is this outline.

The twelve reference and CTU banks form one row along the north edge, in
facing pairs that share an 8 um pin channel: the west bank of each pair is
mirrored (MY) and the east bank is not (R0), so both pin edges face the
channel. The four reference pairs sit in the middle, so the crossbar spans
about 180 um instead of the whole strip, and one CTU pair flanks them on
each side. The eight hash banks form two groups of two facing pairs in the
south corners, table A at the west end and table B at the east end. Hash
accesses are one per block and are pipelined, so their distance costs no
throughput. Every bank has a 2 um keep-out, its origin lies on the
placement grid and on a 2.16 um vertical grid, so that the M4 pins lie on
tracks, and the rows between the north row and the core's top edge are
blocked, because rows that short get no taps.

The pins follow the data flow. The ``pix_`` pins lie over the west CTU
pair, the ``ref_`` pins over the reference pairs and the ``desc_`` pins
over the east CTU pair, and they reach the logic on M5 to M7 above the
banks, whose obstructions stop at M4. The ``res_`` pins lie on the south
edge between the hash groups, where the decision and result link are
placed. The register port, both clocks, the resets and the test pins
enter at the west edge above table A.

Run 04 gives the sizes. The synthesized area is 37,353 um2 with the
banks, so 48% gives a core of 557.87 x 139.32 um (4.004:1) inside a
2.16 um margin. The north row of six pairs is about 273 um long and is
centred on the core, and each hash group is about 87 um long.

8 Power grid and reduced stack
==============================

The build derives the technology set-up from the installed kit by removing
M8, M9, V7 and V8 (and the pad layers above them) from the technology LEF,
from the RC tables and extraction rules, and from the routing layer list
(``make platform``). Signals route on M2 to M7. Nothing of the kit is
copied into the repository.

The grid uses M1 and M2 followpins, vertical M5 straps (also over the
banks, where they pick up the banks' M4 rails), horizontal M6 straps and
vertical M7 straps. M6 and M7 straps take at most 25% of those layers'
tracks, counted with the wide-metal spacing of the technology LEF. The
chip grid meets the block at both ends of every M7 strap, on the north and
south edges, and these block pins are the feed points that sign-off uses.
The strap widths and pitches are derived in ``flow/pdn.tcl``.

For a strip of aspect 4:1 fed at both ends of its vertical straps, a
uniform load gives a drop of about ``I R_s / 32``, where ``I`` is the
rail's total current and ``R_s`` the sheet resistance of one net's
vertical straps, so the drop depends on the power and on the strap share
but not on the area. The specification allows 3% of the supply per rail,
21 mV at the typical corner's 0.7 V, with 3 mW counted for each active
bank.

9 Size and engine count
=======================

``SATD_ENGINES`` (N, 4 to 8) sets the number of engines and vertical
lanes. It was to be chosen after the first synthesis to bring the cell
count nearest the specification's 50,000. Every N gives far more: the
first synthesis gave 187,518 cells at N = 4 (run 01), and each further
engine with its lane adds about 14,000. N is therefore 4, the count
nearest the plan, and the block interval is held to the specification's
figure for four engines, 52 cycles.

Most of the datapath's size is inherent in the function at this rate.
A programmable 8-tap filter output with rounding and clipping costs 650
to 870 cells, and the design needs eight outputs in each of the N lanes
and 32 in the horizontal bank. Each ring's phase planes are 3,072
flip-flops, and ring chaining keeps three plane sets in use at N = 4 to
hold the interval. The area work (loop-free planner, plane sets shared by
the slots, lighter integer buffers, a lighter SATD engine) was partly
spent again on the register stages that timing needed. Run 03 synthesized
172,731 cells (161,220 without buffers and ties), 37,074 um2 with the
banks, and 31,458 flip-flops.

The periphery (links, CTU buffer, hash unit, descriptor unit, slice sums,
decision, registers) is about 14,000 cells of these, most of them the
registers beside the banks and the result and snapshot buffers.

The table gives the straps (``flow/pdn.tcl``), with the share of tracks
that each layer's straps block as the floorplan check measured it in
run 03.

====== =========== ========== =============== ==========
Layer  Width (um)  Pitch (um) Direction       Share
====== =========== ========== =============== ==========
M7     0.544       5.440      vertical, pairs 24.8%
M6     0.544       5.760      horizontal      23.2%
M5     0.408       3.456      vertical        30.6%
====== =========== ========== =============== ==========

The derivation in ``flow/pdn.tcl`` puts the drop under a uniform load of
200 mW at about 18 mV per rail. The
placed design of run 03 draws 275.5 mW at the timer's default activity
(215.5 mW of cells and 60 mW of banks) and drops 18.5% at its worst
point, near the north edge between the banks, and 10% on average. The
specification's limit is not met at that power; see the run record.

10 Verification
===============

The Python model (``model/amvr_model.py``) is bit-exact for the
interface specification, and ``tests/cases/make_cases.py`` writes each
bench run's stimulus and expected records from it. The self-checking
testbench (``tb/amvr_tb.sv``) compares every record field with the model
and checks the port rules of the interface specification in every run.
Its twelve runs are listed in ``design.json``: the sustained workload
(which prints both throughput figures), random stalls, each reset alone,
both resets, minimum-length resets swept over every cycle of a commit
and of a snapshot handshake, hash collisions and replay, slice edges,
window edges with a 4,320-line picture, the register map (also with a
master that lowers ``reg_req`` several cycles after ``reg_ack``) and a
starved pixel link. The design review table names the run that covers each
finding. The mutant check passes; the surviving mutants are listed in
``tb/survivors.rst``. Coverage of all runs together is 98.9% of lines
and 98.3% of branches. The upper halves of the long slice and clamp
counters, the default arms of state decodes and one register-port race
are not reached.

Two project scripts cover what the sign-off command does not simulate.
``scripts/fourstate.sh`` (``make fourstate``, in CI) runs the RTL in
Icarus Verilog 13 from unknown state through minimum-length resets and
requires every one-bit output (``desc_ready``, ``pix_ready``,
``ref_ready``, ``res_valid``, ``reg_ack``) to be known in each of the
next 400 ``clk_core`` cycles. Icarus 12 rejects a constant function in
``amvr_hash``, so version 13 is required. ``scripts/scan_shift.sh``
(``make scan-shift``) builds the final netlist in Verilator with cell
models read from the kit's Liberty files, shifts at 200 MHz with
``scan_en`` and ``test_mode`` high, measures each chain's length and
inversion, and checks a pattern longer than the longest chain through
every one of the 48 chains and that the chain lengths add up to the
netlist's scan flops.

The block's clock gates and bank clocks are checked by the sign-off
command on the layout. The RTL is known to misbehave outside the
specified clocks: with ``clk_core`` slower than ``clk_reg`` (a period of
5 ns or more) the assertion on the committed set in ``amvr_regs`` fires
in ``test=sweep_commit``, because the committed set is cleared two
``clk_reg`` cycles after the register reset, which assumes the faster
core clock. The specification's clocks never meet this case.

