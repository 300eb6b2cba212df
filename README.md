# Jacksnipe-AJ

Jacksnipe-AJ is the interference mitigation unit of one band of a multi-frequency GNSS receiver. It takes 12-bit complex samples at 24 Msps, removes swept jammers with two chirp trackers, narrowband tones with two adaptive notch sections and the remaining narrowband power with a 256-point FFT excision stage, and sends the cleaned samples on at the same rate with a constant latency. It is built in IHP SG13G2 at 144 MHz with fifteen 64x64 SRAMs, full scan and memory BIST through an IEEE 1149.1 TAP.

![routed layout of run rel13: standard cells in grey, SRAMs in green, Metal5 and TopMetal1 supply straps in blue and orange](runs/layout.png)

## Status

Release 1.3 is signed off: commit `0f4ca00` with the layout of run `rel13`. Run `rel13` is `make NUM_CORES=8 signoff` in a fresh clone with an empty `build/`. Its first invocation built synthesis to the routed base layout and stopped in the post-route repair (round 2, `GRT-0703`); the clone was then moved to `0f4ca00`, and the second invocation redid the repair from round 1, because its script had changed, and ran the whole `signoff run`, which ended SIGNOFF PASS (29 passed), and every own check, which passed. The release keeps revision 2's function and release 1.2's crossings, and adds an area recovery after the post-route repair (`doc/plan.rst`, section Post-route repair), which brings utilization from 53.09% to 52.7%. The crossing assertions now hold outside scan mode, where every reset acts at once in every domain. `runs/rel13.rst` describes the run, the trials before it and each move of the clone.

Release 1.2 (commit `30f71d4`, run `rel12`) was the same design at 53.09% utilization and is not signed off. Revision 2 adds `STATUS.INPUT_CLIPPED` and the IDCODE version 2 (0x25A17001) to revision 1 (`doc/plan.rst`, section Revision 2). Since release 1.2 each side of a crossing takes the other domain's reset at an edge of its own clock, the core's side leaves reset only after the far side has cleared, and the BIST results survive a core reset (`doc/plan.rst`, section Domain crossings; design review row R2-3).

Release 1.1 (commit `20b7794`, run `rel11`) made revision 2 as an ECO on release 1.0's layout, and release 1.0 (commit `4fec1fd`, run `rel1`) is revision 1. The ECO's patch and edit (`eco/`), its stage (`flow/rev2_eco.tcl`), the edit's generator (`scripts/eco_edit.py`) and its sign-off configuration (`signoff/jacksnipe_rev2.toml`) are outside the build and CI. `make signoff` at commit `20b7794` runs them.

The block is one level, so flat timing across a hierarchy does not apply.

## Targets

The figures are from run `rel13`: the whole `signoff run` of its `make signoff` and the project's own checks on its final layout. Timing is sign-off's, with extracted parasitics and 5% OCV, and each mode's setup and hold figure is the worst of the slow, typical and fast corners. `make views` wrote and read back every hand-off view of this layout.

| Target | Specification | Release 1.3 (run `rel13`) | Shown by |
|---|---|---|---|
| Core clock | 144 MHz (6.944 ns), setup uncertainty 0.2 ns | setup +0.058 ns in func and mbist (slow corner) | `signoff` slack |
| Ring clock and TCK | 20 MHz (50 ns) and 25 MHz (40 ns), 3% uncertainty | met in every mode; crossings bounded at one core period; `jtag_tdo` +1.035 ns (fast corner), the worst TAP path | `signoff` slack |
| Clock relation | all mutually asynchronous | every crossing through a synchronizer, a qualified hold or a listed reset path, none unlisted in func, capture or mbist | `signoff` crossings |
| Hold | 50 ps uncertainty, slow and fast corners | +0.087 ns fast, +0.153 ns typical, +0.278 ns slow | `signoff` slack |
| Mode func | setup and hold closed | setup +0.058 ns, hold +0.087 ns | `signoff` slack |
| Mode shift | 25 MHz, setup and hold closed | setup +1.035 ns, hold +0.087 ns | `signoff` slack |
| Mode capture | 25 MHz, setup and hold closed | setup +1.035 ns, hold +0.087 ns | `signoff` slack |
| Mode mbist | 144 MHz, setup and hold closed | setup +0.058 ns, hold +0.087 ns | `signoff` slack |
| Port budgets | samples in 2.8 ns, out 3.5 ns; ring 22 ns; TAP and scan 18 ns | every port timed against its budget in every mode and met; output hold at least +0.165 ns (fast); port register skew at most 0.213 ns on `clk` (limit 0.5 ns) | `signoff` slack, constrained, clocks |
| Hold buffers | under 10% of cell area | 1.20% (1,042 cells, 17,015 um2) | `make check-layout` |
| Outline | rectangle, 5:1, fixed at RTL freeze | 4,592.70 x 918.54 um (4.219 mm2), unchanged since freeze | `signoff` goals; `make check-floorplan` |
| Utilization | 52% | 52.7% of the core, cells (1,421,278 um2) and macros | `signoff` placement; `make check-floorplan` |
| Edges | samples, ring, TAP, scan in on the west; samples, ring, scan out on the east | in the order of `flow/pins.tcl`, none north or south | `make check-floorplan` |
| Layers | Metal1 to TopMetal1; TopMetal2 left to the chip | no wire, pin or strap on TopMetal2 | `signoff` routing; `make check-floorplan` |
| Supply taps | five TopMetal2 taps per rail along the length | five sources per rail, each on the rail's TopMetal1 strap nearest to x = (2k + 1)L/10, given to the IR check | `make check-layout`; `signoff` ir |
| IR drop | static, under 2% per rail at 1.25 times full load | 0.77% (9.2 mV) on VSS, 0.75% on VDD, against 1.6% at the workload's power | `signoff` ir |
| Latency | constant, at most 2,600 cycles | 2,251 cycles in every run, spread 0 | `signoff` bench (twelve runs) |
| Throughput | one sample in six cycles, in and out | 6.0 cycles, every output interval 6 | `signoff` bench, run `workload` |
| Tracker correction | within 18 cycles of the integrator dump | at most 18 cycles, held by an assertion in `chirp_tracker` in every bench run; the workload's fast chirp tracked bit-exactly | `signoff` bench |
| Tracker propagation | one cycle | one-cycle 32-bit path with no timing exception, met at 144 MHz; bit-exact against the model | `signoff` slack and bench |
| Scan chains | eight, lengths within 1% | 8 chains of 1,088 or 1,089 flops (spread 0.09%), flushed through every chain on the final netlist | `make check-chains`, `make scan-shift` |
| Lockup latches | at each change of clock domain in a chain, nowhere else | 2, one at each change of clock | `make check-chains` |
| BIST | March C- on all 15 macros at 144 MHz, shown on the final netlist | BIST run through the TAP passes on the final netlist from three random starts and all ones; a stuck bit in every macro and one in spec_bank_a2 read through the TAP with their macros and first failing addresses | `signoff` gatesim, `make bist-fault` |
| DRC and LVS | clean, no waiver | 0 markers (main decks), LVS clean | `signoff` drc, lvs |
| Coverage | 90% of lines and branches | 99.6% lines, 92.7% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30 and 17 of 20 by the design's own testbench; 28 and 18 with the BIST fault testbench (`runs/mutants.rst`) | `signoff` mutants |
| Cells | about 33,000 | 71,094 cells, buffers and ties aside, at `TRACKERS` = 2, the nearest of 2 to 4 | `signoff` size |
| Power | (no target) | 169.4 mW at the workload; BIST 135.5 mW against the workload's 173.5 mW (typical) | `signoff` power; `make bist-power` |

## Open and not run

- The area recovery costs setup slack: the worst path, an SRAM read from `in_bank_0`, has +0.058 ns, against +0.136 ns in release 1.2. Which resized cells lie on it was not traced. With 1x buffers at single SRAM inputs, round 2's setup repair stopped with `GRT-0703` (`runs/rel13.rst`, try 1). The cause inside the router was not found, and the buffers stay 4x.
- The kit's extra DRC decks (wells, latch-up and others) are outside the sign-off tool's release scope for designs of over 10,000 cells and were not run on `rel13`. On run `fp10` they found nothing in decks 0, 1, 2, 3 and 5, and the latch-up deck had not finished after four hours on one thread. The density rules were not checked.
- Six mutants of the sign-off draw survive the design's own testbench. Mutants 27 and 106 invert a BIST activity flag and are caught only by the BIST fault testbench, which a release does not count. For mutants 10, 26, 90 and 101 (two registers of the FFT arithmetic without reset, `u_notch_0.phase[8]` stuck at 0, `u_mbist.element[1]` inverted) no input can change a port, as `runs/mutants.rst` explains.
- The timing models describe the functional mode only. The test modes must be timed flat on the hand-off netlist and SPEF (`doc/integration.rst`).
- The base flow still places some read registers and BIST drivers far from their SRAM pins. The post-route repair buffers those pins, and a planned BIST broadcast tree along the strip was not built.
- The crossing assertions in `rtl/toggle_crossing.v` and `rtl/jtag_tap.v` run in RTL simulation only, the mutant runs leave them out, and they check nothing in scan mode. Zero-delay simulation cannot show a torn strobe at the ports, so the bench's port checks of the reset sweeps pass on the RTL before the change except at the new edge limits.
- The scan-mode reset run places every `rst_n` fall 9 to 10 ns after a `ring_clk` edge. Its check that an access launched while `rst_n` is low is refused has not been seen to fail.
- IDCODE still reads version 2 (0x25A17001), so a tester cannot tell releases 1.1 to 1.3 apart.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, BIST and TAP usage note, design review |
| `eco/` | release 1.1's ECO: revision 2's patch to release 1.0's sources and the edit derived from both revisions' synthesis by `scripts/eco_edit.py`; outside the build, run by `make signoff` at commit `20b7794` |
| `rtl/` | Verilog, one module per file; `tables.vh` is generated by `model/tables.py` |
| `model/` | bit-exact reference model and its self-checks |
| `tb/`, `tests/cases/` | top-level testbench and its vectors (generated by `tests/gen_cases.py`), BIST fault testbench |
| `constraints/` | SDC for each mode |
| `flow/` | ORFS configuration and the hook scripts (outline, pins, floorplan, grid, scan, repair, clock tree, SRAM tie cells, post-route repair); `rev2_eco.tcl` is release 1.1's ECO stage, outside the build |
| `scripts/` | the project's own checks (floorplan, chains, layout, four-state reset, scan shift, BIST power, BIST fault), hand-off views and reports |
| `tests/` | vectors and faulty SRAM model (`cases/`), scan, reset and power testbenches |
| `signoff/` | sign-off configuration (`jacksnipe.toml`), its shared settings, the specification's limits and the open items; `jacksnipe_rev2.toml` is release 1.1's ECO configuration, outside the build |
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
| `make final` | clock tree, routing, fill and GDS, then the post-route repair on sign-off's corner parasitics in two rounds and the area recovery in a third (`flow/eco.tcl`, flow variants `eco`, `eco2` and `eco3`; round 3's GDS is the signed-off layout), and the clock report of each corner |
| `make eco-stage` | the post-route repair alone, again from the routed base layout; `make eco-round2` repeats round 2 from round 1's layout. Otherwise `make final` redoes a round only when its source layout or a repair script is newer than its result |
| `make signoff` | `make final`, then the whole `signoff run` and the project's own checks on the final layout (`make own-checks`): hold-cell area and supply taps, four-state reset simulation, BIST power against the workload, BIST fault testbench on the final netlist, floorplan check, chain check and scan shift simulation |
| `make views` | hand-off views of the final layout in `build/jacksnipe/handoff/` (`doc/integration.rst` lists them), each read back in OpenROAD or OpenSTA |
| `make layout-picture` | picture of the routed GDS, as in `runs/layout.png` |

`TRACKERS` (2 to 4) is the RTL parameter of the top; the flow and the vectors follow `make TRACKERS=N` and `python3 tests/gen_cases.py --trackers N`.
