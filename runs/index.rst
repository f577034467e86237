..
   ===========================================================================
   index.rst  --  table of the runs
   ===========================================================================

================
Runs
================

Each run that decided something has a record in this folder. The table
gives the stage each reached and its main figures. For runs 02 to 04,
timing is setup at SS with placement parasitics, read by OpenSTA on the
placed database, and overflow is the global placer's final density
overflow. For runs 06 to 19, timing is the sign-off command's worst slack at SS
(setup) and FF (hold; run 11: SS, its only corner with a miss) in ``func`` with extracted parasitics, overflow is
the global router's, and DRC is the detailed router's remaining markers.
Area is the standard-cell area after placement, banks excluded.

===== ========= ============ ========= ========== ====== ========== ===== ==========
Run   Commit    Stage        WNS (ps)  TNS (ps)   Hold   Overflow   DRC   Area (um2)
===== ========= ============ ========= ========== ====== ========== ===== ==========
01    a0e419e   synthesis    --        --         --     --         --    24,627
02    ba505f1   placement    -332.8    -255,614   --     0.099      --    27,525
03    d1f2969   placement    -148.5    -218       --     0.099      --    27,655
04    7478707   placement    -13.2     -73        --     0.099      --    27,779
05    657aa1f   clock tree   --        --         --     --         --    --
06    c2db257   GDS          -223.5    -82,190    -88.5  0          71    --
07    77c7aba   GDS          -129.0    -27,550    -20.9  0          27    28,384
08    baaf442   GDS (ECO)    -96.4     -5,744     +0.8   0          51    --
09    845b640   GDS (ECO)    -80.2     -4,180     -7.7   0          40    28,433
10    8648b14   GDS          -13.9     -82        -63.7  0          0     29,148
11    667977f   GDS (ECO)    -7.0      -22        -0.9   0          3     28,426
12    5bba818   GDS (trim)   +3.7      0          +4.2   0          3     28,426
13    3994cdd   GDS (trim)   +3.2      0          -0.3   0          0     28,418
14    0fcd640   GDS (patch)  +6.9      0          +3.0   0          2,421 --
15    0722317   GDS (patch)  +3.8      0          +2.4   0          0     --
16    a71a087   GDS (patch)  +3.8      0          +2.4   0          0     28,419
17    061df1c   GDS (trim)   +5.4      0          +4.7   0          6     --
18    d7e0b0d   GDS (trim)   +3.8      0          +4.3   0          0     --
19    694bb1d   GDS (trim)   +3.8      0          +4.1   0          0     28,380
===== ========= ============ ========= ========== ====== ========== ===== ==========

Run 05 stopped twice before global routing and has no figures of its own.
Run 06's cell area is not in the table, because its floorplan check counts
the filler cells of the final database as cells. Run 07's is the final
check's cell area with taps, fill left out (``make check-final``).

Run 01's area is the synthesized cell area less the banks (38,672 less
14,045 um2).

The records are ``01_first_synthesis.rst``, ``02_first_placement.rst``,
``03_timing_rework.rst``, ``04_final_placement.rst``,
``05_first_clock_tree.rst``, ``06_first_full_pass.rst``,
``07_balanced_tree.rst``, ``08_routed_repair.rst``,
``09_clock_reset_repair.rst``, ``10_reset_and_scan_order.rst``,
``11_release_run.rst``, ``12_trim_run.rst``, ``13_keepout_run.rst``,
``14_patch_run.rst``, ``15_patch_full_route.rst``,
``16_rerun_new_machine.rst``, ``17_result_link_repair.rst``,
``18_mend_run.rst`` and ``19_signoff_run.rst``. Run 19 is run 18's
build continued from the trim, with the trim's slew step allowed two
threshold-voltage steps, and the run of release 1.3: ``make signoff
RECORD=1`` ended in SIGNOFF PASS; its timing columns are the sign-off
command's, its DRC column the sign-off routing check's router markers
and its area the sign-off command's cell area. Run 18 is run 17's build continued through the mend stage, the trim and the finishing stage; its timing columns are the trim's readings with the kit's extraction (not sign-off), and its DRC column the mend's routing. Run 17 is
the repaired result link's whole run from an empty build folder; the
sign-off command did not run on it, so its timing columns are the trim's
reading with the kit's extraction rules, its DRC column the routed
repair's router markers (the patch was dropped), and it has no area of
its own. Run 16 is run 15's whole run again from an
empty build folder, with the same stage inputs and the same figures at
every stage, and the run of release 1.2: its sign-off step, stopped
once and then run whole on the kept build, ended in SIGNOFF PASS; its
timing columns are the sign-off command's, its DRC column the sign-off
routing check's router markers and its area the sign-off command's cell
area. Run 15 is a whole
run from an empty build folder whose patch routes every net again; its
DRC column is the patch's router markers, and its sign-off run was
stopped after 19 groups had passed, ``slack`` among them (its timing
columns), and before the run ended, so it has no area of its own. Its record gives diagnostic readings of the same
patch on run 14's build, which are not sign-off and not in the table. Run 14 is a whole run from an empty build folder
with the patch stage; its patch left 2,421 router markers (the DRC
column), and the sign-off command ran on its ``slack``, ``electrical``
and ``clocks`` groups only, which give its timing columns. It has no
area of its own, since the whole sign-off run was not made.
Run 13 is a whole run from an empty build folder with the M3 keep-outs
grown to 20 nm; its trim was fixed and restarted three times in the same
folder, and its area and DRC columns are read as run 11's are. Its
sign-off figures are in ``13_signoff.csv``, written by the sign-off
command with ``--record`` on run 13 and kept under that name, unedited,
since ``signoff.csv`` stayed release 1.1's. Run 12 is run 11's
stages with the threshold-voltage trim after the routed repair, and the
run of release 1.1; its area and DRC columns are read as run 11's are. Run 11 is the release run of release 1.0: one ``make signoff
RECORD=1`` from a clean checkout with the routed repair; its area is the
sign-off command's cell area, and its DRC column the markers of the
sign-off routing check (the repair's router left 13). Run
10 is a whole run from an empty build folder, finished without the
routed repair, and its area is the final check's cell area with taps. Runs 08 and 09 are ``make eco`` on run
07's routed database; their hold is the worst over both modes. Run 08's
area is not measured, since the project checks did not run on it, and
run 09's is the final check's cell area with taps.
``signoff.csv`` holds the figures that the sign-off command wrote with
``--record`` on run 19, unedited. ``routed.png`` is the GDS of run 09 (M2 to M7, drawn by
``scripts/gds_picture.py``). ``placed.png``
is the placement of run 04
and ``placed_run02.png`` that of run 02, both drawn by
``scripts/picture.py`` from an instance dump of ``scripts/dump_cells.tcl``:
flip-flops coloured by unit (blue interpolator, red SATD engines, green
region buffers, purple crossbar, cyan scheduler, brown hash unit), other
cells grey, banks orange. ``floorplan.png`` is drawn from the final
database of run 19 by ``make picture`` (``scripts/dump_cells.tcl`` and
``scripts/picture.py``), with the cells coloured by unit, the banks by
kind and the signal pins by interface.
