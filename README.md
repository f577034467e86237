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

![Routed layout](runs/routed.png)

The picture is the GDS of run 09 (`runs/routed.png`, drawn by
`scripts/gds_picture.py` with the kit's layer colours): the twelve north
banks, the eight hash banks on the south edge, and the cells and wiring
between them.

The block is **not signed off**. `make signoff` builds the block from a
clean checkout, repairs the routed database (`make eco`) and runs the
sign-off command and the project checks. Run 09 is that path on run
07's routed database: its GDS passes DRC and the project checks, setup
at SS is -80.2 ps and hold misses by 7.7 ps at FF only, and the sign-off
run fails on timing, LVS (two shorts at router markers), size and the
other items that `signoff/pending` lists with their figures
(`runs/09_clock_reset_repair.rst`). `ECO=0` finishes run 07's routed
database without the repair. The table gives each target of the
specification against what was measured, with the run and commit that
measured it.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | worst setup slack -80.2 ps at SS with extracted parasitics, 183 of 64,514 endpoints, TNS -4.18 ns, led by a scan input and `rst_core_n` (-39.8 ps against its bound); -17.6 ps at TT on one scan input path; met at FF and in `shift` (run 07 before the repair: -129 ps, 848 endpoints) | run 09, 845b640 | open |
| Register clock 250 MHz | every setup miss of the sign-off run is on `clk_core`; the register port outputs have over 1.9 ns of slack at global route | run 06, c2db257 | met |
| Hold 8 ps at SS and FF | met at SS and TT in both modes; -7.7 ps at FF on four shift links between `b_words` flops in `func` (three in `shift`) (run 07 before the repair: -22.4 ps at SS in `func`, -79.4 ps in `shift`) | run 09, 845b640 | open |
| Modes `func` and `shift`, full scan, clock gating | both modes timed at SS, TT and FF, setup met in `shift`; 31,460 scan flops in 48 chains, all shifted at 200 MHz in the scan shift simulation of the final netlist; 144 clock gates | run 09, 845b640 | open (hold at FF) |
| Port budgets (450/500 ps in, 400 ps out, 1.8 ns register port) | `sdc`, `constrained` and `exceptions` pass on the layout; every port register within 50 ps of the mean clock arrival and every clock pin within the 60 ps slew limit (`clocks` passes; run 07 before the repair: 63.9 ps, 4 of 353 over, and 67.8 ps of clock-pin slew at TT) | run 09, 845b640 | met |
| Starting utilization 48% | 48.09% at floorplan, fixed at RTL freeze | run 06, c2db257 | met |
| SLVT at most 28% of cells | 10.4% (19,552 of 187,516 cells) | run 09, 845b640 | met |
| Static IR drop at most 3% per rail | 2.39% (16.7 mV) on VDD and 2.23% (15.6 mV) on VSS with the workload's activity, fed at the 206 M7 pin shapes of each net (sign-off `ir`; run 06: 2.52% and 2.46%) | run 07, 77c7aba | met |
| Grid straps at most 25% of M6 and M7 tracks | M6 23.5%, M7 24.8% | run 09, 845b640 | met |
| No shape on M8, M9, V7 or V8 | none in the final GDS (`make check-gds-layers`) | run 09, 845b640 | met |
| Slice cost accumulation in one cycle | one-cycle 36-bit accumulation, RTL assertion, every bench run and both netlists (`gatesim`) | bench, da0444f | met in RTL and netlists |
| Slice decision at most 8 cycles after the last SATD | 8 cycles, RTL assertion; every bench run and both netlists | bench, da0444f | met in RTL and netlists |
| Block interval (36 cycles at six engines, 52 at four) | 51.05 cycles at four engines | `test=workload`, da0444f | 52 met; the locked 36 open |
| CTU stream at most 64 cycles per block | 59.25 | `test=workload`, da0444f | met |
| About 50,000 instances | 1.6147e+05 synthesized cells without buffers and ties (sign-off `size`; run 06: 161,530) | run 07, 77c7aba | open |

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
| `make final` | fill, final database, netlist, SPEF and GDS, from `make eco` (`ECO=0`: from detailed routing) |
| `make eco` | clock leaf and port-register fixes, slew, setup and hold repair on the routed database, then detailed routing of all nets again along the kept global-route guides (`flow/eco.tcl`, `flow/eco_clock.tcl`) |
| `make views` | hand-off views: abstract LEF, a Liberty model per corner, netlist, SDC, SPEF, GDS |
| `make signoff` | everything above from a clean checkout, `signoff run signoff/amvr.toml -j 4` and the project checks (`RECORD=1` renews `runs/signoff.csv`) |
| `make ir` | static drop at placement (`analyze_power_grid`) |
| `make check-floorplan`, `check-final` | placed or final design held to the floorplan, scan, Vt and strap targets |
| `make fourstate` | four-state Icarus run after reset |
| `make scan-shift` | scan shift simulation through every chain of the final netlist |
| `make check-gds-layers` | no shape on M8, M9, V7 or V8 in the final GDS |
| `make ci` | what CI runs (`.ci/run` calls it) |

The test command is `make ci`. It runs `signoff run signoff/amvr.toml
--only lock,design,bench,coverage,mutants`, the four-state run, the flow
through global placement, the early sign-off on the placed database and
the floorplan check.

The project needs the installed tools: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (with its built-in slang front end), Verilator, Icarus Verilog 13
(version 12 rejects a constant function in `amvr_hash`), KLayout with its
Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the ASAP7 kit of
the flow. `build/` is made by the first command and holds every result.
`python3 tests/cases/make_cases.py` rewrites the committed bench cases
from the reference model (`model/amvr_model.py`).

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

`SATD_ENGINES` is 4. Every engine count synthesizes far above the planned
50,000 cells (run 01), so the count nearest the plan was taken, and the
block interval is held to the specification's figure for four engines.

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
