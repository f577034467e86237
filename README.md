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

The picture is the final database of run 19 (`runs/floorplan.png`, drawn
by `make picture`): the twelve north banks and the eight hash banks
outlined by kind, the placed cells coloured by the unit that they serve,
and the signal pins on their edges.

The block is **signed off** at release 1.3 (`doc/release.rst`), run 19
(`runs/19_signoff_run.rst`). Its RTL has the repaired result link
(061df1c): `res_valid` stays high, with `res_data` unchanged, until
`res_ready` takes the record, so `res_ready` is the one input not
registered at the port (interface specification, sections 1.1 and 3.6).
Its layout was built in one build folder over runs 17 to 19 (the
flow through the patch, the mend stage, then the trim, the finishing
stage and `make signoff RECORD=1`). The sign-off run ended in
**SIGNOFF PASS** (27 groups passed; `lock` not applicable in the
build's clone), with every project check passing (`make signoff: 8
passed, 0 failed`), and under the release bars (`signoff run
signoff/amvr.toml --release`, same build, from the project's checkout
at 2c68cce) in SIGNOFF PASS with 29 groups, `lock` and `record` among
them.

The signed-off layout is that of commit 694bb1d: at that commit every
stage's inputs hash as they did when the stage ran (each stage reported
`inputs unchanged` up to the trim), and its RTL text is d7e0b0d's. The RTL at main differs from it only in two check comments
(00d9824), and the synthesis of main's RTL wrote the same netlist,
byte for byte once the `src` attributes that name the checkout's path
are removed; the stages after synthesis were not run from main. The
banks' timing views are typical only and their power is an estimate
(their model's power plus 3 mW each), so paths through the banks, the
power and the IR drop are estimates. Release 1.2 (run 16) has the former
result link, which lowers `res_valid` after every offer; the release
note gives the rule that a chip using it must keep.

The table gives each target of the specification against what run 19
measured at 694bb1d (release 1.3), with sign-off's extracted parasitics,
except the rows of the slice accumulation and decision, whose assertions
are in the RTL. The earlier runs, and why each one was made, are in
`runs/index.rst`.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | worst setup slack +3.8 ps at SS (sign-off `slack`, +3.764 ps), +135.2 ps at TT, +200.3 ps at FF; `shift` +797.2 ps at SS | run 19, 694bb1d | met |
| Register clock 250 MHz | every `clk_reg` check of the sign-off run passes; register port budgets met with 1,977 ps of setup slack at SS | run 19, 694bb1d | met |
| Hold 8 ps at SS and FF | worst hold slack +14.5 ps at SS, +12.8 ps at TT and +4.1 ps at FF (+4.115 ps), after the 8 ps hold uncertainty, in both modes | run 19, 694bb1d | met |
| Modes `func` and `shift`, full scan, clock gating | both modes timed at SS, TT and FF and met; 31,443 scan flops in 48 chains of 398 to 669 flops, each starting and ending beside its ports, all shifted at 200 MHz in the scan shift simulation of the final netlist; 144 clock gates | run 19, 694bb1d | met |
| Port budgets (450/500 ps in, 400 ps out, 1.8 ns register port) | `sdc`, `constrained`, `exceptions` and `clocks` pass on the layout; worst port budget setup slack +18.8 ps (`res_ready`, SS); clock-pin slew 57.0 ps at TT against 60 ps; port-register skew 38.3 ps at SS, 40.9 ps at TT and 42.3 ps at FF against 50 ps | run 19, 694bb1d | met |
| Starting utilization 48%, outline fixed at RTL freeze | die 562.777 by 143.934 um (81,002.7 um2, at most 81,003), set as coordinates and checked by `make check-floorplan`; the synthesized area fills 47.95% of its core (`make check-final`) | run 19, 694bb1d | met |
| SLVT at most 28% of cells | 7.5% (14,258 of 190,756 cells) | run 19, 694bb1d | met |
| Static IR drop at most 3% per rail | 2.35% (16.5 mV) on VDD and 2.12% (14.9 mV) on VSS with the workload's activity (166.5 mW), fed at the 206 M7 pin shapes of each net (sign-off `ir`); the hand-off IR report of `make views` reads 2.34% on VDD and 2.09% on VSS (averages 1.43% and 1.17%) | run 19, 694bb1d | met |
| Grid straps at most 25% of M6 and M7 tracks | M6 23.5%, M7 24.8% | run 19, 694bb1d | met |
| No shape on M8, M9, V7 or V8 | none in the final GDS (`make check-gds-layers`) nor in the hand-off GDS and abstract | run 19, 694bb1d | met |
| DRC and LVS clean | `drc` 0 violations of 258 rules (the deck ran on 171 of the die's 855 windows, as the sign-off command draws them), `lvs` 0 shorts and 0 opens, `routing` 0 router markers | run 19, 694bb1d | met |
| Slice cost accumulation in one cycle | one-cycle 36-bit accumulation: an RTL assertion in `amvr_slice_acc` checks, on the edge after every block, that each sum equals its previous value plus the block's contribution, or the contribution alone at a slice start (every bench run); the netlists (`gatesim`) run the same bench, without the assertion | bench, d6890e9; gatesim, run 19, 694bb1d | met |
| Slice decision at most 8 cycles after the last SATD | 8 cycles: an RTL assertion in `amvr_decide` (every bench run), and the bench's own check that the slice-end record follows the slice's last block record within 7 cycles with `res_ready` high (RTL, and both netlists of run 19 in `gatesim`) | bench, d6890e9; gatesim, run 19, 694bb1d | met |
| Block interval (52 cycles at four engines) | 51.05 cycles (sign-off `goals`) | run 19, 694bb1d | met |
| CTU stream at most 64 cycles per block | 59.25 (sign-off `goals`) | run 19, 694bb1d | met |
| About 50,000 instances (ceiling 330,000, twice the corrected plan of about 165,000 at four engines) | 161,034 synthesized cells without buffers and ties (sign-off `size` passes) | run 19, 694bb1d | met |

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
| `make mend` | on the database that goes on to the trim, timed on the kit's extraction of it: where the last routing left markers between a supply via landing and a signal net, the cells of that net whose M2 pins (the scan flops' SE bar) reach a landing move to the nearest free place where none does; clock leaves over 60 ps of clock-pin slew and data nets over 300 ps at SS are split as the patch splits them; every register on a port path clocked more than 38 ps from its clock's mean at SS or FF gets delay buffers or a nearby leaf nearer the mean; then every signal net is routed again along the kept guides in a session of its own (`flow/mend.tcl`, `flow/mend_clock.tcl`); with nothing to mend the database goes on unchanged |
| `make trim` | threshold-voltage trim of the repaired database: a faster clock branch for port registers clocked late, then setup and hold, each by swapping cells for their twins of another threshold voltage, which keep every pin, place and wire (`flow/trim.tcl`, one session for setup and one for hold, each reading after a full update of the timer, timed on the extraction of `flow/trim_extract.tcl` with the kit's rules); an endpoint still under the hold margin tries its capturing flop one step slower, and the driver of a net over the slew limit goes up to two steps faster |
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
