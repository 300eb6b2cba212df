# Jacksnipe-AJ

Jacksnipe-AJ is the interference mitigation unit of one band of a multi-frequency GNSS receiver. It takes 12-bit complex samples at 24 Msps, removes swept jammers with two chirp trackers, narrowband tones with two adaptive notch sections and the remaining narrowband power with a 256-point FFT excision stage, and sends the cleaned samples on at the same rate with a constant latency. It is built in IHP SG13G2 at 144 MHz with fifteen 64x64 SRAMs, full scan and memory BIST through an IEEE 1149.1 TAP.

![routed layout of run rel1: standard cells in grey, SRAMs in green, Metal5 and TopMetal1 supply straps in blue and orange](runs/layout.png)

## Status

Release 1.0 is commit `4fec1fd` with the layout of run `rel1`, and the design is signed off. Run `rel1` rebuilt the design from a clean checkout of commit `e010367` with `make signoff`, from synthesis to the GDS of the post-route repair, in 3 h 16 min on eight threads. Its whole `signoff run` in the four modes ended SIGNOFF PASS (29 passed) and the project's own checks passed. On that layout, `signoff run signoff/jacksnipe.toml --release` with commit `4fec1fd` ended SIGNOFF PASS (29 passed), and `make views` and the BIST fault testbench on the final netlist passed. The commits from `e010367` to `4fec1fd` change the testbench, the view and check scripts and the documents, but none of the flow's inputs, so `make signoff` of `4fec1fd` would build the same layout. It was not run on `4fec1fd` itself. The rebuilt layout is the same as that of run `fp15` line for line. Later commits hold records and documents only. `runs/rel1.rst` describes the run, `runs/runs.rst` lists every run, and the RTL is frozen.

The block is one level, so flat timing across a hierarchy does not apply.

## Targets

Every figure is from run `rel1`: its `make signoff`, its release run and `make views`. Timing is sign-off's, with extracted parasitics and 5% OCV, and each mode's setup and hold figure is the worst of the slow, typical and fast corners. The port rows marked slow come from the hand-off netlist's read-back in OpenSTA at the slow corner.

| Target | Specification | Measured | Shown by |
|---|---|---|---|
| Core clock | 144 MHz (6.944 ns), setup uncertainty 0.2 ns | setup +0.103 ns in func and mbist | `signoff` slack |
| Ring clock | 20 MHz (50 ns), 3% (1.5 ns) | worst ring path +22.0 ns, crossings bounded at one core period | `signoff` slack; `make views` netlist read |
| TCK | 25 MHz (40 ns), 3% (1.2 ns) | worst TAP path +0.635 ns | `signoff` slack; `make views` netlist read |
| Clock relation | all mutually asynchronous | every crossing through a synchronizer or a qualified hold, none unlisted in func, capture or mbist | `signoff` crossings |
| Hold | 50 ps uncertainty, slow and fast corners | +0.088 ns fast, +0.142 ns typical, +0.211 ns slow | `signoff` slack |
| Mode func | setup and hold closed | setup +0.103 ns, hold +0.088 ns | `signoff` slack |
| Mode shift | 25 MHz, setup and hold closed | setup +1.03 ns, hold +0.100 ns | `signoff` slack |
| Mode capture | 25 MHz, setup and hold closed | setup +1.03 ns, hold +0.088 ns | `signoff` slack |
| Mode mbist | 144 MHz, setup and hold closed | setup +0.103 ns, hold +0.088 ns | `signoff` slack |
| Sample inputs | 2.8 ns input delay | setup +2.242 ns, hold +0.512 ns (slow) | `signoff` slack; `make views` netlist read |
| Sample outputs | 3.5 ns output delay | setup +2.232 ns, hold +0.556 ns (slow) | `signoff` slack; `make views` netlist read |
| Ring ports | 22 ns each way | inputs +24.9 ns, outputs +22.0 ns | `signoff` slack; `make views` netlist read |
| TAP and scan ports | 18 ns each way | `jtag_tms`, `jtag_tdi` +18.9 ns, `jtag_tdo` +1.270 ns; scan met in every mode | `signoff` slack; `make views` netlist read |
| Hold buffers | under 10% of cell area | 0.80% (701 cells, 11,447 um2) | `make check-layout` |
| Outline | rectangle, 5:1, fixed at RTL freeze | 4,592.70 x 918.54 um (4.219 mm2), unchanged since freeze | `signoff` goals; `make check-floorplan` |
| Utilization | 52% | 52.9% of the core, cells and macros | `signoff` figures; `make check-floorplan` |
| Edges | samples, ring, TAP, scan in on the west; samples, ring, scan out on the east | 53 ports west, 42 east, none north or south, in the order of `flow/pins.tcl` | `make check-floorplan`; `make views` pin order |
| Layers | Metal1 to TopMetal1; TopMetal2 left to the chip | no wire, pin or strap on TopMetal2 | `signoff` routing; `make check-floorplan` |
| Supply taps | five TopMetal2 taps per rail along the length | five sources per rail, each on the rail's TopMetal1 strap nearest to x = (2k + 1)L/10, given to the IR check | `make check-layout`; `signoff` ir |
| IR drop | static, under 2% per rail at 1.25 times full load | 0.73% (8.8 mV) | `signoff` ir |
| Latency | constant, at most 2,600 cycles | 2,251 cycles in every run, spread 0 | `signoff` bench (twelve runs) |
| Throughput | one sample in six cycles, in and out | 6.0 cycles, every output interval 6 | `signoff` bench, run `workload` |
| Tracker correction | within 18 cycles of the integrator dump | at most 18 cycles, held by an assertion in `chirp_tracker` in every bench run; the workload's fast chirp tracked bit-exactly | `signoff` bench |
| Tracker propagation | one cycle | one-cycle 32-bit path with no timing exception, met at 144 MHz; bit-exact against the model | `signoff` slack and bench |
| Scan chains | eight, lengths within 1% | 8 chains of 1,087 flops, flushed through every chain on the final netlist | `make check-chains`, `make scan-shift` |
| Lockup latches | at each change of clock domain in a chain, nowhere else | 2, both in chain 0 (ring to TAP, TAP to core) | `make check-chains` |
| BIST | March C- on all 15 macros at 144 MHz, shown on the final netlist | BIST run through the TAP passes on the final netlist from three random starts and all ones; faulty macros and first failing addresses read through the TAP | `signoff` gatesim, `make bist-fault` |
| DRC and LVS | clean, no waiver | 0 markers (main decks), LVS clean | `signoff` drc, lvs |
| Coverage | 90% of lines and branches | 99.6% lines, 92.6% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30 and 17 of 20 by the design's own testbench, which the release counts (`runs/mutants.rst`) | `signoff` mutants, release run |
| Cells | about 33,000 | 71,030 cells, buffers and ties aside, at `TRACKERS` = 2, the nearest of 2 to 4 | `signoff` size |
| Power | (no target) | 170.2 mW at the workload; BIST 135.5 mW against the workload's 174.7 mW (typical) | `signoff` power; `make bist-power` |

## Open and not run

- The kit's extra DRC decks (wells, latch-up and others) are outside the sign-off tool's release scope for designs of over 10,000 cells and were not run on `rel1`. On run `fp10` they found nothing in decks 0, 1, 2, 3 and 5, and the latch-up deck had not finished after four hours on one thread. The density rules were not checked.
- Six mutants survive the design's own testbench. Mutants 26 and 106 are caught only by the BIST fault testbench, which a release does not count, and no faulty memory model was added to the design's own testbench. For mutants 9, 25, 90 and 101 no input can change a port, as `runs/mutants.rst` explains.
- The timing models describe the functional mode only. The test modes must be timed flat on the hand-off netlist and SPEF (`doc/integration.rst`).
- The base flow still places some read registers and BIST drivers far from their SRAM pins. The post-route repair buffers those pins, and a planned BIST broadcast tree along the strip was not built.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, BIST and TAP usage note, design review |
| `rtl/` | Verilog, one module per file; `tables.vh` is generated by `model/tables.py` |
| `model/` | bit-exact reference model and its self-checks |
| `tb/`, `tests/cases/` | top-level testbench and its vectors (generated by `tests/gen_cases.py`), BIST fault testbench |
| `constraints/` | SDC for each mode |
| `flow/` | ORFS configuration and the hook scripts (outline, pins, floorplan, grid, scan, repair, clock tree, post-route repair) |
| `scripts/` | the project's own checks (floorplan, chains, layout, four-state reset, scan shift, BIST power, BIST fault), hand-off views and reports |
| `tests/` | vectors and faulty SRAM model (`cases/`), scan, reset and power testbenches |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | run table, run records and the layout picture |

## Tools

The flow needs the installed OpenROAD and OpenSTA, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the IHP SG13G2 kit (`$PDK_ROOT`), and the `signoff` command, which is the project's sign-off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-checks, `signoff run signoff/jacksnipe.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database and the floorplan and scan target check and the chain check.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages into `build/jacksnipe/` |
| `make place-timing` | timing repair after placement, the placed timing of each mode and the placement picture |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, outline, halos, pin edges, macro orientation, scan flops and layers |
| `make check-chains`, `make chains`, `make scan-shift` | chain check, chain definition and scan shift simulation of the placed (or `SCAN_DATABASE`) design |
| `make final` | clock tree, routing, fill and GDS, then the post-route repair on sign-off's corner parasitics in two rounds (`flow/eco.tcl`, flow variants `eco` and `eco2`; round 2's GDS is the signed-off layout), and the clock report of each corner |
| `make eco-stage` | the post-route repair alone, again from the routed base layout; `make eco-round2` repeats round 2 from round 1's layout and its check (`make eco-check1`) |
| `make signoff` | `make final`, the whole `signoff run`, then the project's own checks on the final layout: hold-cell area and supply taps, four-state reset simulation, BIST power against the workload, BIST fault testbench on the final netlist, floorplan check, chain check and scan shift simulation |
| `make views` | hand-off views of the final layout in `build/jacksnipe/handoff/` (`doc/integration.rst` lists them), each read back in OpenROAD or OpenSTA |
| `make layout-picture` | picture of the routed GDS, as in `runs/layout.png` |

`TRACKERS` (2 to 4) is the RTL parameter of the top; the flow and the vectors follow `make TRACKERS=N` and `python3 tests/gen_cases.py --trackers N`.
