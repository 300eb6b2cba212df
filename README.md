# Jacksnipe-AJ

Jacksnipe-AJ is the interference mitigation unit of one band of a multi-frequency GNSS receiver. It takes 12-bit complex samples at 24 Msps, removes swept jammers with two chirp trackers, narrowband tones with two adaptive notch sections and the remaining narrowband power with a 256-point FFT excision stage, and sends the cleaned samples on at the same rate with a constant latency. It is built in IHP SG13G2 at 144 MHz with fifteen 64x64 SRAMs, full scan and memory BIST through an IEEE 1149.1 TAP.

![routed layout of run rel1: standard cells in grey, SRAMs in green, Metal5 and TopMetal1 supply straps in blue and orange](runs/layout.png)

## Status

Release 1.0 is revision 1: commit `4fec1fd` with the layout of run `rel1`, signed off. Run `rel1` rebuilt the design from a clean checkout of commit `e010367` with `make signoff` in 3 h 16 min to the GDS on eight threads, its whole `signoff run` ended SIGNOFF PASS (29 passed), the project's own checks passed, and `signoff run --release` with commit `4fec1fd` on that layout ended SIGNOFF PASS. `runs/rel1.rst` describes it.

Release 1.1 is revision 2: commit `20b7794` with the layouts of run `rel11`, signed off. Revision 2 adds `STATUS.INPUT_CLIPPED` and the IDCODE version 2 (0x25A17001), as an ECO on release 1.0's layout (`doc/plan.rst`, section Revision 2). Its sources are release 1.0's with `eco/rev2.patch` applied to a copy, and `flow/rev2_eco.tcl` applies the edit that `scripts/eco_edit.py` derives from both revisions' synthesis: 70 cells added, 61 removed, none moved or resized, 499 nets rerouted. Run `rel11` is `make signoff` in a clean checkout of commit `20b7794` on eight threads. It rebuilt release 1.0 in 2 h 23 min and revision 2 on it in 23 min, both layouts the same as runs `rel1` and `rev2` line for line, and both `signoff run`s ended SIGNOFF PASS (`jacksnipe` 29 passed, `jacksnipe_rev2` 30 passed with `frozen`). The project's own checks passed on both layouts, and `signoff run signoff/jacksnipe_rev2.toml --release` on revision 2's layout ended SIGNOFF PASS. `runs/rev2.rst` describes the ECO and `runs/rel11.rst` the clean run.

![revision 2's cells (red) among release 1.0's (grey) in the west zone and column A, with an input overlap bank in green; run rev2](runs/rev2_region.png)

The block is one level, so flat timing across a hierarchy does not apply.

## Targets

Release 1.0's figures are from run `rel1`: its `make signoff`, its release run and `make views`. Revision 2's are from run `rev2`: its `signoff run`, release run, own checks and `make views`. Run `rel11` rebuilt both layouts from a clean checkout, the same line for line, and its sign-off figures equal these. Timing is sign-off's, with extracted parasitics and 5% OCV, and each mode's setup and hold figure is the worst of the slow, typical and fast corners. The port rows marked slow come from the hand-off netlist's read-back in OpenSTA at the slow corner.

| Target | Specification | Release 1.0 (run `rel1`) | Revision 2 (run `rev2`) | Shown by |
|---|---|---|---|---|
| Core clock | 144 MHz (6.944 ns), setup uncertainty 0.2 ns | setup +0.103 ns in func and mbist | setup +0.103 ns in func and mbist | `signoff` slack |
| Ring clock | 20 MHz (50 ns), 3% (1.5 ns) | worst ring path +22.0 ns, crossings bounded at one core period | worst ring path +22.0 ns, crossings bounded as in release 1.0 | `signoff` slack; `make views` netlist read |
| TCK | 25 MHz (40 ns), 3% (1.2 ns) | worst TAP path +0.635 ns | worst TAP path +0.639 ns | `signoff` slack; `make views` netlist read |
| Clock relation | all mutually asynchronous | every crossing through a synchronizer or a qualified hold, none unlisted in func, capture or mbist | same crossings, all listed | `signoff` crossings |
| Hold | 50 ps uncertainty, slow and fast corners | +0.088 ns fast, +0.142 ns typical, +0.211 ns slow | +0.088 ns fast, +0.142 ns typical, +0.212 ns slow | `signoff` slack |
| Mode func | setup and hold closed | setup +0.103 ns, hold +0.088 ns | setup +0.103 ns, hold +0.088 ns | `signoff` slack |
| Mode shift | 25 MHz, setup and hold closed | setup +1.03 ns, hold +0.100 ns | setup +1.03 ns, hold +0.094 ns | `signoff` slack |
| Mode capture | 25 MHz, setup and hold closed | setup +1.03 ns, hold +0.088 ns | setup +1.03 ns, hold +0.088 ns | `signoff` slack |
| Mode mbist | 144 MHz, setup and hold closed | setup +0.103 ns, hold +0.088 ns | setup +0.103 ns, hold +0.088 ns | `signoff` slack |
| Sample inputs | 2.8 ns input delay | setup +2.242 ns, hold +0.512 ns (slow) | setup +2.242 ns, hold +0.512 ns (slow) | `signoff` slack; `make views` netlist read |
| Sample outputs | 3.5 ns output delay | setup +2.232 ns, hold +0.556 ns (slow) | setup +2.232 ns, hold +0.556 ns (slow) | `signoff` slack; `make views` netlist read |
| Ring ports | 22 ns each way | inputs +24.9 ns, outputs +22.0 ns | inputs +24.9 ns, outputs +22.0 ns | `signoff` slack; `make views` netlist read |
| TAP and scan ports | 18 ns each way | `jtag_tms`, `jtag_tdi` +18.9 ns, `jtag_tdo` +1.270 ns; scan met in every mode | `jtag_tms`, `jtag_tdi` +18.9 ns, `jtag_tdo` +1.269 ns; scan met in every mode | `signoff` slack; `make views` netlist read |
| Hold buffers | under 10% of cell area | 0.80% (701 cells, 11,447 um2) | 0.80% (701 cells, 11,447 um2), none added | `make check-layout` |
| Outline | rectangle, 5:1, fixed at RTL freeze | 4,592.70 x 918.54 um (4.219 mm2), unchanged since freeze | same | `signoff` goals; `make check-floorplan` |
| Utilization | 52% | 52.9% of the core, cells and macros | 52.9% | `signoff` figures; `make check-floorplan` |
| Edges | samples, ring, TAP, scan in on the west; samples, ring, scan out on the east | 53 ports west, 42 east, none north or south, in the order of `flow/pins.tcl` | same pins and order (`frozen` pins, pin_order) | `make check-floorplan`; `make views` pin order |
| Layers | Metal1 to TopMetal1; TopMetal2 left to the chip | no wire, pin or strap on TopMetal2 | no wire, pin or strap on TopMetal2 | `signoff` routing; `make check-floorplan` |
| Supply taps | five TopMetal2 taps per rail along the length | five sources per rail, each on the rail's TopMetal1 strap nearest to x = (2k + 1)L/10, given to the IR check | same straps and sources | `make check-layout`; `signoff` ir |
| IR drop | static, under 2% per rail at 1.25 times full load | 0.73% (8.8 mV) | 0.73% (8.8 mV) | `signoff` ir |
| Latency | constant, at most 2,600 cycles | 2,251 cycles in every run, spread 0 | 2,251 cycles in every run, spread 0 | `signoff` bench (twelve runs) |
| Throughput | one sample in six cycles, in and out | 6.0 cycles, every output interval 6 | 6.0 cycles | `signoff` bench, run `workload` |
| Tracker correction | within 18 cycles of the integrator dump | at most 18 cycles, held by an assertion in `chirp_tracker` in every bench run; the workload's fast chirp tracked bit-exactly | as release 1.0, assertion held in every run | `signoff` bench |
| Tracker propagation | one cycle | one-cycle 32-bit path with no timing exception, met at 144 MHz; bit-exact against the model | as release 1.0 | `signoff` slack and bench |
| Scan chains | eight, lengths within 1% | 8 chains of 1,087 flops, flushed through every chain on the final netlist | 8 chains of 1,087 or 1,088 flops (spread 0.09%), flushed on the final netlist | `make check-chains`, `make scan-shift` |
| Lockup latches | at each change of clock domain in a chain, nowhere else | 2, both in chain 0 (ring to TAP, TAP to core) | 2, as release 1.0; the new flops sit between flops of their own clock | `make check-chains` |
| BIST | March C- on all 15 macros at 144 MHz, shown on the final netlist | BIST run through the TAP passes on the final netlist from three random starts and all ones; faulty macros and first failing addresses read through the TAP | passes on the final netlist; faults read through the TAP | `signoff` gatesim, `make bist-fault` |
| DRC and LVS | clean, no waiver | 0 markers (main decks), LVS clean | 0 markers, LVS clean | `signoff` drc, lvs |
| Coverage | 90% of lines and branches | 99.6% lines, 92.6% branches | 99.6% lines, 92.6% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30 and 17 of 20 by the design's own testbench, which the release counts (`runs/mutants.rst`) | 27 of 30 and 17 of 20 by the design's own testbench at release; 28 and 18 with the BIST fault testbench | `signoff` mutants, release run |
| Cells | about 33,000 | 71,030 cells, buffers and ties aside, at `TRACKERS` = 2, the nearest of 2 to 4 | 71,086 (70 added, 61 removed) | `signoff` size |
| Power | (no target) | 170.2 mW at the workload; BIST 135.5 mW against the workload's 174.7 mW (typical) | 170.3 mW at the workload; BIST 135.5 mW against 174.8 mW | `signoff` power; `make bist-power` |

## Open and not run

- The ECO repeats the router-violation loop of release 1.0's `flow/eco.tcl`, whose scripts stay frozen.
- Synthesis maps the top level as one unit, so the edit copies bit 3 of the ring read multiplexer whole (35 of its 68 logic cells).
- The kit's extra DRC decks (wells, latch-up and others) are outside the sign-off tool's release scope for designs of over 10,000 cells and were not run on `rel1` or `rel11`. On run `fp10` they found nothing in decks 0, 1, 2, 3 and 5, and the latch-up deck had not finished after four hours on one thread. The density rules were not checked.
- Six mutants survive the design's own testbench. Mutants 26 and 106 are caught only by the BIST fault testbench, which a release does not count, and no faulty memory model was added to the design's own testbench. For mutants 9, 25, 90 and 101 no input can change a port, as `runs/mutants.rst` explains. Revision 2's own draw leaves four survivors, the same four kinds (two registers of the FFT arithmetic without reset, `u_notch_0.phase[8]` stuck at 0, `u_mbist.element[1]` inverted).
- The timing models describe the functional mode only. The test modes must be timed flat on the hand-off netlist and SPEF (`doc/integration.rst`).
- The base flow still places some read registers and BIST drivers far from their SRAM pins. The post-route repair buffers those pins, and a planned BIST broadcast tree along the strip was not built.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, BIST and TAP usage note, design review |
| `eco/` | revision 2: the patch to the sources (RTL, testbench, model) and the edit derived from both revisions' synthesis (generated by `scripts/eco_edit.py`, checked by `make rev2-edit`) |
| `rtl/` | Verilog, one module per file; `tables.vh` is generated by `model/tables.py` |
| `model/` | bit-exact reference model and its self-checks |
| `tb/`, `tests/cases/` | top-level testbench and its vectors (generated by `tests/gen_cases.py`), BIST fault testbench |
| `constraints/` | SDC for each mode |
| `flow/` | ORFS configuration and the hook scripts (outline, pins, floorplan, grid, scan, repair, clock tree, post-route repair, revision 2's ECO stage) |
| `scripts/` | the project's own checks (floorplan, chains, layout, four-state reset, scan shift, BIST power, BIST fault), hand-off views and reports |
| `tests/` | vectors and faulty SRAM model (`cases/`), scan, reset and power testbenches |
| `signoff/` | sign-off configurations of release 1.0 (`jacksnipe.toml`) and revision 2 (`jacksnipe_rev2.toml`), the settings they share, the specification's limits and the open items |
| `runs/` | run table, run records and the layout picture |

## Tools

The flow needs the installed OpenROAD and OpenSTA, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the IHP SG13G2 kit (`$PDK_ROOT`), and the `signoff` command, which is the project's sign-off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-checks, `signoff run signoff/jacksnipe.toml --only lock,design,bench,coverage,mutants`, revision 2's model self-checks and `signoff run signoff/jacksnipe_rev2.toml --only lock,design,bench` on the patched copy, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database and the floorplan and scan target check and the chain check.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages into `build/jacksnipe/` |
| `make place-timing` | timing repair after placement, the placed timing of each mode and the placement picture |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, outline, halos, pin edges, macro orientation, scan flops and layers |
| `make check-chains`, `make chains`, `make scan-shift` | chain check, chain definition and scan shift simulation of the placed (or `SCAN_DATABASE`) design |
| `make final` | clock tree, routing, fill and GDS, then the post-route repair on sign-off's corner parasitics in two rounds (`flow/eco.tcl`, flow variants `eco` and `eco2`; round 2's GDS is the signed-off layout), and the clock report of each corner |
| `make eco-stage` | the post-route repair alone, again from the routed base layout; `make eco-round2` repeats round 2 from round 1's layout and its check (`make eco-check1`) |
| `make signoff` | `make final`, then `make rev2-final`, the whole `signoff run` of each revision, each followed by the project's own checks on its final layout (`make own-checks`, `make rev2-checks`): hold-cell area and supply taps, four-state reset simulation, BIST power against the workload, BIST fault testbench on the final netlist, floorplan check, chain check and scan shift simulation |
| `make views` | hand-off views of each revision's final layout in `build/jacksnipe/handoff/` and `handoff_rev2/` (`doc/integration.rst` lists them), each read back in OpenROAD or OpenSTA |
| `make rev2-source`, `make rev2-synth` | revision 2's sources (`eco/rev2.patch` on a copy, in `build/rev2/`) and their synthesis (flow variant `rev2`) |
| `make rev2-edit` | derives the edit from both revisions' synthesis and release 1.0's layout, and fails unless it equals `eco/rev2_edit.tcl` |
| `make rev2-final` | `make rev2-edit`, then the ECO stage on release 1.0's final layout (`make rev2-eco`), its check, final report and GDS |
| `make rev2-picture`, `make rev2-record` | picture of the ECO's region (`runs/rev2_region.png`); revision 2's rows of the sign-off record (`runs/rev2_signoff.csv`) |
| `make layout-picture` | picture of the routed GDS, as in `runs/layout.png` |

`TRACKERS` (2 to 4) is the RTL parameter of the top; the flow and the vectors follow `make TRACKERS=N` and `python3 tests/gen_cases.py --trackers N`.
