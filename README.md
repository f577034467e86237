<!--
  ============================================================================
  README.md -- Outcrop-AMVR block overview
  ============================================================================
-->

# Outcrop-AMVR

Outcrop-AMVR is the adaptive motion-vector-resolution decision unit of an
8K HEVC screen-content encoder. For every 8x8 block it refines the vector
of integer search over the 3x3 integer ring and the half-pel and
quarter-pel rings, scoring each candidate by 8x8 Hadamard SATD with an
8-tap interpolator, and once per slice it decides the HEVC SCC
integer-only vector flag and a re-encode request. It is built in ASAP7 on
a reduced seven-layer stack (M1 to M7) for 1.0 GHz at the slow corner.

![Floorplan of the final database](runs/floorplan.png)

The picture is the final database of run 16 (`runs/floorplan.png`, drawn
by `make picture`): the twelve north banks and the eight hash banks
outlined by kind, the placed cells coloured by the unit that they serve,
and the signal pins on their edges.

The block is **not signed off**. Release 1.1 comes from run 12
(`runs/12_trim_run.rst`, `doc/release.rst`): run 11's stages, from a clean
checkout with an empty build folder, kept unchanged, and the new
threshold-voltage trim of the routed database (`make trim`) with the
finishing stage, the sign-off command, the project checks and the
hand-off views after it. Its sign-off run ends in SIGNOFF OPEN: every check
passes except `routing`, whose 3 router markers (M3 spacing between VSS
via landings and three scan-enable nets) stand in `signoff/pending` with
their cause and the attempts made. Setup and hold are met at SS, TT and
FF in both modes, and the port-register skew is 33.3 ps at SS against
50 ps. Under the release bars (`signoff run --release`, a run of its own on
the same build after the record) the open item fails: SIGNOFF FAIL, 28
groups passed, `routing` failed, and the figures agree with the record. The table gives each target of the specification
against what was measured, with the run and commit that measured it.

Run 13 (`runs/13_keepout_run.rst`), a whole run after release 1.1 with
the M3 keep-outs at the supply via landings grown from 12 to 20 nm, did
not improve on it, so the table and `runs/signoff.csv` stay those of
run 12. Its sign-off run passed `routing` (no router marker) but ended in
SIGNOFF FAIL (24 groups passed, `clocks` and `electrical` failed,
`slack` open): hold -0.275 ps at FF on one scan link and
18 pins over the slew limit at FF (0.3288 ns against 0.32 ns, all on the
loads of one buffer) are open, and so is a clock-pin slew of 76.0 ps at TT (60 ps allowed) at 12 of `u_ref_link`'s port registers; setup is +4.1 ps at SS. `signoff/pending`
lists the open items with their figures.

Run 14 (`runs/14_patch_run.rst`), a whole run from an empty build
folder with a new patch stage after the routed repair and a capture step
in the trim, did not reach a full sign-off run. The trim's capture step
mended run 13's hold miss (the scan link read +2.98 ps), and the patch
split the leaf and the net that broke the slew limits, but the router
could not route the patch's changed nets alone (it stopped three times
with DRT-1231 at scan pins of untouched flops), and its routing of every
net in the same session ended with 2,421 markers. The patch now drops
its edits in that case.
On that database the sign-off command's `slack` and `electrical` groups
pass (setup +6.9 ps at SS, hold +3.0 ps at FF, no pin over the slew
limit); its `clocks` group did not end before the run was stopped, and a
diagnostic session read 45.7 ps of clock-pin slew at TT at worst. Those
figures are of a database with router markers, so the table stays run
12's.

Run 15 (`runs/15_patch_full_route.rst`) is a whole run from a clean
checkout of 0722317 with an empty build folder, whose patch stage routes
every signal net again after its splits instead of the changed nets
alone. Its patch split the same port leaf and run 13's 87-load net and
routed clean (0 markers), and the trim's capture step took the scan
link to +2.4 ps of hold at its reading. The flow took 4 h 44 min to the
final database. Of its sign-off run, the project checks (final
database, M8 to V8, four-state run, scan shift of every chain) passed,
and so did every sign-off group that ended in the 55 minutes before the
run was stopped, 19 of them, `slack`, `electrical`, `drc` and `lvs`
among them (setup +3.8 ps at SS, hold +2.4 ps at FF). `clocks`, `sdc`,
`constrained`, `exceptions`, `routing`, `ir`, `goals`, `faults`,
`levels`, `record` and the views did not end, so run 15 has no verdict
yet, and the table stays run 12's. On run 14's build,
the same patch also routed clean, and diagnostic sessions (not sign-off)
read setup +6.9 ps at SS, hold +3.0 ps at FF, no slew miss at any
corner and 45.7 ps of clock-pin slew at TT. `signoff/pending` is empty,
since both of its items are mended on that database.

Run 16 (`runs/16_rerun_new_machine.rst`) is run 15 again, from a clean
checkout of a71a087 (the same stage inputs) with an empty build folder,
since run 15's build folder was lost with its machine before its
sign-off run ended. Every stage repeated run 15's figures: 9 markers
after detailed routing, 2,184 cells in the routed repair and 0 markers
after its routing, the same two patch splits and 0 markers, and the
same trim (setup 3.8 ps and hold 2.4 ps at the trim's reading). The
flow took 5 h 14 min. The sign-off groups that had not ended on run 15
were then started on the final database with `--only` and stopped about
30 minutes in: size, bench and placement passed, and clocks, sdc,
constrained, exceptions, routing, power, ir, goals, faults and levels
had not ended; no group failed. A
whole `make signoff RECORD=1` on this build has not been made, so the
block has no verdict from run 16 yet, and the table stays run 12's.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | worst setup slack +3.7 ps at SS with extracted parasitics (sign-off), met at TT, FF and in `shift`; run 11, before the trim: -7.0 ps on 9 endpoints | run 12, 5bba818 | met |
| Register clock 250 MHz | every `clk_reg` check of the sign-off run passes | run 12, 5bba818 | met |
| Hold 8 ps at SS and FF | worst hold slack +9.4 ps at SS, +12.4 ps at TT and +4.2 ps at FF, in both modes (run 11: -0.87 ps at SS on one scan link) | run 12, 5bba818 | met |
| Modes `func` and `shift`, full scan, clock gating | both modes timed at SS, TT and FF and met; 31,445 scan flops in 48 chains of 398 to 668 flops, each starting and ending beside its ports, all shifted at 200 MHz in the scan shift simulation of the final netlist; 144 clock gates | run 12, 5bba818 | met |
| Port budgets (450/500 ps in, 400 ps out, 1.8 ns register port) | `sdc`, `constrained`, `exceptions` and `clocks` pass on the layout; clock-pin slew 45.1 ps at TT against 60 ps (sign-off reads it at TT only); port-register skew 33.3 ps at SS against 50 ps after the trim (run 11: 70.4 ps, `u_ref_link` clocked late) | run 12, 5bba818 | met |
| Starting utilization 48%, outline fixed at RTL freeze | die 562.777 by 143.934 um (81,002.7 um2, at most 81,003), set as coordinates and checked by `make check-floorplan`; the synthesized area fills 47.98% of its core | run 12, 5bba818 | met |
| SLVT at most 28% of cells | 9.2% (17,588 of 191,577 cells) | run 12, 5bba818 | met |
| Static IR drop at most 3% per rail | 2.41% (16.8 mV) on VDD and 2.09% (14.7 mV) on VSS with the workload's activity (167.2 mW), fed at the 206 M7 pin shapes of each net (sign-off `ir`); the hand-off IR report of `make views` reads 2.40% on VDD and 2.06% on VSS (averages 1.42% and 1.17%) | run 12, 5bba818 | met |
| Grid straps at most 25% of M6 and M7 tracks | M6 23.5%, M7 24.8% | run 12, 5bba818 | met |
| No shape on M8, M9, V7 or V8 | none in the final GDS (`make check-gds-layers`) nor in the hand-off GDS and abstract | run 12, 5bba818 | met |
| Slice cost accumulation in one cycle | one-cycle 36-bit accumulation, RTL assertion, every bench run and both netlists (`gatesim`) | bench, da0444f | met in RTL and netlists |
| Slice decision at most 8 cycles after the last SATD | 8 cycles, RTL assertion; every bench run and both netlists | bench, da0444f | met in RTL and netlists |
| Block interval (52 cycles at four engines) | 51.05 cycles | `test=workload`, da0444f | met |
| CTU stream at most 64 cycles per block | 59.25 | `test=workload`, da0444f | met |
| About 50,000 instances (ceiling 330,000, twice the corrected plan of about 165,000 at four engines) | 161,264 synthesized cells without buffers and ties (sign-off `size` passes) | run 12, 5bba818 | met |

## RTL freeze

The RTL is frozen at commit da0444f, and the starting utilization of 48%
with it. Every later change to `rtl/` needs a reason from a report, a
review or a failing test, given in its commit message.

## Building

| Command | Result |
|---|---|
| `make platform` | the seven-layer technology set-up under `build/` |
| `make synth`, `floorplan`, `place` | the flow through global placement, with the scan chains stitched |
| `make resize`, `cts`, `grt`, `route` | repair, clock tree, global and detailed routing |
| `make final` | fill, final database, netlist, SPEF and GDS, from `make trim` (`ECO=0`: from detailed routing) |
| `make eco` | clock leaf and port-register fixes, slew, setup and hold repair on the routed database, then detailed routing of all nets again along the kept global-route guides (`flow/eco.tcl`, `flow/eco_clock.tcl`) |
| `make trim` | threshold-voltage trim of the repaired database: a faster clock branch for port registers clocked late, then setup and hold, each by swapping cells for their twins of another threshold voltage, which keep every pin, place and wire (`flow/trim.tcl`, one session for setup and one for hold, each reading after a full update of the timer, timed on the extraction of `flow/trim_extract.tcl` with the kit's rules); an endpoint still under the hold margin tries its capturing flop one step slower, and the driver of a net over the slew limit goes one step faster |
| `make patch` | on the routed repair's result, extracted with the kit's rules: each clock leaf with a register clock pin over 60 ps of slew at SS and each buffer-driven net with a pin over 300 ps has its loads cut into groups along their box (8 registers or 30 loads), each group but the nearest with a twin of the driver at its centre; the changed nets get new global routes and every signal net is then routed again along the kept guides, as in `make eco` (`flow/patch.tcl`); if the router stops or leaves a marker, the patch is dropped and the routed repair's database goes on unchanged; the trim takes the result |
| `make views` | hand-off views: abstract LEF, a Liberty model per corner, netlist, SDC of each mode, SPEF (extracted with the kit's rules, as sign-off extracts), GDS, timing reports of both modes at SS, TT and FF, and the static drop with a drop map (needs the power file of a whole sign-off run) |
| `make picture` | the floorplan picture of the final database (`build/floorplan.png`) |
| `make signoff` | everything above from a clean checkout, `signoff run signoff/amvr.toml -j 6` with the project checks and the timing views beside it (`RECORD=1` renews `runs/signoff.csv`) |
| `make ir` | static drop at placement (`analyze_power_grid`) |
| `make check-floorplan`, `check-final` | placed or final design held to the floorplan, scan, Vt and strap targets |
| `make fourstate` | four-state Icarus run after reset |
| `make scan-shift` | scan shift simulation through every chain of the final netlist |
| `make check-gds-layers` | no shape on M8, M9, V7 or V8 in the final GDS |
| `make ci` | what CI runs (`.ci/run` calls it) |

The test command is `make ci`. It runs `signoff run signoff/amvr.toml
--only lock,design,bench,coverage,mutants` beside the flow, the four-state
run, the RTL-only bench (`tb/amvr_rtl_tb.sh`, which reaches the slice
counter's carry and checks the lanes' clock gates), the flow through
global placement, and the early sign-off on the placed database beside
the floorplan check.

The project needs the installed tools: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (with its built-in slang front end), Verilator, Icarus Verilog 13
(version 12 rejects a constant function in `amvr_hash`), KLayout with its
Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the ASAP7 kit of
the flow. `build/` is made by the first command and holds every result.
`python3 tests/cases/make_cases.py` rewrites the committed bench cases
from the reference model (`model/amvr_model.py`). `python3 scripts/record_tables.py build`
prints a run record's stage times and the sign-off groups' results.

The specification's targets that the sign-off command does not measure
are covered by project scripts: the SLVT share, strap share, utilization,
pin sides and scan chains (`scripts/check_floorplan.tcl`), the M8 to V8
check (`scripts/check_gds_layers.py`), the four-state run
(`scripts/fourstate.sh`) and the scan shift simulation
(`scripts/scan_shift.sh`). The one-cycle slice accumulation and the
eight-cycle slice decision are RTL assertions that every bench run
checks. The SDCs set no `set_max_transition -clock_path`, so there is no
own clock-path slew check; the sign-off `clocks` check reads clock-pin
slew.

`SATD_ENGINES` is 4. Every engine count synthesizes far above the
first estimate of 50,000 cells (run 01), so the count nearest it was
taken, and the specification's limits were set at RTL freeze for four
engines: 330,000 cells and 52 cycles a block.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | design specification: clocks, memories, units, throughput, timing plan, floorplan, power grid |
| `doc/interface.rst` | ports, links, records, register map, resets, ordering |
| `doc/design_review.rst` | review findings, fixes and their cover |
| `doc/integration.rst` | hand-off notes: pins, feed points, clocks, resets, scan, timing views |
| `runs/` | run table and records |
| `signoff/pending` | open sign-off items with their figures |
| `tb/survivors.rst` | mutants that the bench does not catch |
