..
   ===========================================================================
   design_review.rst  --  review findings and their cover
   ===========================================================================

===============================
Outcrop-AMVR design review
===============================

1 Findings
==========

The plan was reviewed against the specification before design work, by
working concrete cases through it. Each finding below gives the failing
case, its severity, the fix and the test or run that covers it. Run names
are the bench runs of ``design.json`` (``test=NAME``) and the flow's
stages.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A candidate with a vertical fraction needs 15 filtered rows. A lane
       that filters one region row per cycle holds its engine 15 cycles,
       which gives 49 to 52 cycles per block at six engines.
     - high
     - Phase planes are made once per ring by a shared horizontal bank,
       each lane filters vertically only and gives one output per cycle,
       and a candidate is handed to its lane before its engine frees.
     - ``test=workload``: ``block_cycles``; engine issue assertion in
       ``amvr_sched``
   * - R2
     - The sizing rule and the throughput limits disagree: the cell
       estimate favours four or five engines, which miss 36 cycles per
       block, and a serialized 1,024-word slide costs 68 cycles per block
       at four engines.
     - high
     - The first half of a slide overlaps the last quadrant. The block
       interval is measured inside a CTU over at least 48 blocks and the
       stream interval over three CTUs with slides.
     - ``test=workload``: both figures; cell count per unit at the first
       synthesis
   * - R3
     - A reset of one domain alone leaves a toggle crossing out of step,
       so the core decides with defaults while the registers show the
       programmed values.
     - high
     - Four-phase handshakes, each domain returns its half to idle on the
       other's reset, and the core set is reloaded after either reset.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_both``,
       ``test=sweep_commit``, ``test=sweep_snapshot``
   * - R4
     - Thresholds cross on an unheld bus, and a slice can be decided with
       a mix of old and new values or with values written after it
       started.
     - high
     - A commit register, a committed set that is frozen during a copy,
       activation at a slice start and a parameter copy carried by each
       open slice.
     - ``test=slices``, ``test=starve``; every slice-end record is
       checked against the whole sets it may use
   * - R5
     - Gated registers miss the synchronous reset, and a link ready flop
       accepts a beat one cycle into the reset.
     - medium
     - Clock gates forced open in reset; ready and valid masked by the
       synchronized reset; minimum reset lengths include the gate latency.
     - reset monitors in every run (ports closed from the fourth edge);
       ``test=reset_core``, ``test=reset_both``; assertions in the links
   * - R6
     - A legal vector of integer search near the window edge reads
       wrapped samples.
     - medium
     - A vector is legal when its 18 x 18 region is inside the window;
       others are clamped and counted.
     - ``test=window``
   * - R7
     - The bottom CTU row of a 4,320-line picture has 32 blocks per CTU,
       and a slide that waits for block 63 never comes.
     - medium
     - A ``ctu_last`` descriptor flag, and only blocks inside the picture
       are sent.
     - ``test=window`` (4,320-line picture)
   * - R8
     - M7 straps of 0.544 um take 11 tracks each, so 90 pairs use 31% of
       the tracks, and at the 25% cap M7 alone drops about 2.6%.
     - medium
     - Strap pairs at the pitch that the 25% cap allows, M5 straps under
       them, drop measured at the first placement.
     - strap-share check; ``analyze_power_grid`` at placement; sign-off
       ``ir``
   * - R9
     - The plan's standard-cell area was below the area of its own
       flip-flops.
     - medium
     - Area re-estimated and replaced by the first synthesis.
     - first synthesis area report; floorplan utilization check
   * - R10
     - Each of 1,480 macro inputs needs about 58 ps of hold at the fast
       corner, which costs thousands of buffers.
     - medium
     - The banks' clock pins arrive as a group about 40 ps ahead of the
       registers around them; hold buffers count in the cell total. Each
       bank has its own clock buffer on the free register tree, chosen
       for an arrival 40 ps before the registers' mean.
     - run 06: banks 0 to 53 ps ahead of the mean at SS after the tree
       (``flow/cts_post.tcl`` log); run 07, with the balanced tree: 26 to
       51 ps ahead of a 774.9 ps mean; hold at the fast corner in sign-off
   * - R11
     - A 36-bit cost read as two words across a carry is 2^32 wrong, and
       the two costs come from different moments.
     - low
     - One snapshot register captures every counter at one edge.
     - ``test=regmap``
   * - R12
     - The eight decision cycles start at the last SATD result, so ring
       selection and accumulation use part of them.
     - low
     - Budget stated in the plan: 2 cycles of selection, 1 of
       accumulation, the rest for the decision and the output register.
     - decision-latency assertion in ``amvr_decide``; every run checks
       the slice-end record at most 7 cycles after the last block record
   * - R13
     - Quarter-pel vectors of 16 bits on both axes with 17-bit SATDs need
       99 bits, over the 96 of the record.
     - low
     - Integer vectors in pels, quarter-pel vectors in 10 bits per axis
       (the legal range reaches 84 pels), SATD normalized to 16 bits.
     - model comparison of every record field in every run

2 Later findings
================

The cases below were found after the plan was fixed, by reading the plan
against the specification, and were worked into the interface
specification and the design. The table gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - Block 63 (x = 56) with a vector of -64 pels reads columns -13 to
       4, which is legal by the window rule, but the first half of a slide
       has already replaced columns -32 to -1 once block 47 was done.
       Thirteen of the region's 18 columns are wrong.
     - high
     - Blocks 48 to 63 must keep their region at column 0 or right of it
       (lower bound ``5 - x0``); other vectors are clamped and counted.
     - ``test=window``: ``CHECK clamp_late_blocks``
   * - L2
     - A re-encode of a picture's first slice carries ``pic_start`` again
       and swaps the presence tables a second time, so the picture finds
       its own hashes and the hit count rises to the block count.
     - high
     - A ``replay`` descriptor flag; a ``pic_start`` with ``replay`` set
       neither swaps nor clears the tables.
     - ``test=hash``: ``CHECK replay_first_slice``
   * - L3
     - ``rst_reg_n`` alone during a copy to the core can change the bus
       while the core samples it, and only a core reset triggers a reload,
       so the core keeps torn or stale values.
     - high
     - The register reset returns the handshake to idle first and clears
       the committed set two ``clk_reg`` cycles later; the core is
       reloaded after either reset.
     - ``test=sweep_commit``: ``CHECK reg_reset_during_commit``
   * - L4
     - The reload after a core reset copies held registers that were
       written but never committed, so a slice is decided with a pair
       that was never committed.
     - medium
     - The reload copies the committed set, which only ``COMMIT`` and
       the register reset change.
     - ``test=reset_core``: ``CHECK core_reset_uncommitted_held``
   * - L5
     - The plan's 9-bit quarter-pel vector holds plus or minus 255
       quarter pels, but a block at x = 0 may use a vector of 83 pels, so
       its best quarter-pel position reaches 343.
     - medium
     - Quarter-pel vectors take 10 bits per axis; the record still fits
       in 77 of its 96 bits.
     - ``test=window``: vectors at the ends of the legal range
   * - L6
     - The plan sizes the block at about 50,000 cells and six engines. The
       first synthesis gave 187,518 cells at four engines: a programmable
       8-tap filter output with rounding and clipping costs 650 to 870
       cells, the design needs 8N lane outputs and 32 bank outputs, and
       the ring chaining keeps three to five plane sets in flight.
     - high
     - ``SATD_ENGINES`` is 4, the count nearest the plan, and the
       datapath was cut (loop-free planner, shared plane sets, lighter
       engine). The limits were set at RTL freeze for four engines: at
       most 330,000 cells (twice the corrected plan of about 165,000) and
       52 cycles a block. Run 19's sign-off passes both (161,034 cells,
       51.05 cycles a block).
     - run 01 and later synthesis counts; ``test=workload``; sign-off
       ``size`` and ``bench`` (run 19)
   * - L7
     - The plan registers every input at the port. For ``res_ready`` the
       unit then learns of a transfer one cycle late, so a record held
       high for two cycles is sent twice, and a record offered for one
       cycle at a time lowers ``res_valid`` before its transfer, which
       hangs a receiver whose ``res_ready`` follows ``res_valid`` a cycle
       late.
     - high
     - ``res_ready`` is the one input not registered at the port. It
       decides the output register's next state at the edge of the
       transfer: a record stays offered until it is taken, and the next
       one is loaded at that edge. Its path (15 endpoints) takes the
       500 ps input budget. Run 19's sign-off (``slack``, release 1.3)
       gives its worst setup slack as +18.8 ps at SS, at the output
       register's clock-gate enable, +135.2 ps at TT and +200.3 ps at
       FF, where it is the block's worst setup path; its worst hold slack
       is +19.8 ps at FF.
     - every run: the bench's check that an offered record holds until
       it is taken, and the RTL assertion in ``amvr_link_out``;
       ``test=regmap +receiver=echo`` and ``test=starve +receiver=toggle``;
       sign-off ``gatesim``, which runs both of these tests among its 12
       on run 19's synthesized and final netlists; run 19's sign-off
       ``slack`` for the timing
