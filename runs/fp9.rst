Run fp9: first full pass to GDS and the first whole sign-off run
================================================================

Run ``fp9`` took the frozen RTL from synthesis to GDS with ``make final`` on ten threads, and ``signoff run`` then judged it whole. It is the first run with a placement region per unit group that holds no macro (``fp4-8.rst``).

Synthesis gives 75,763 cells, 71,052 without the synthesis buffers, of which 8,696 are flip-flops. The derived outline is 4,592.70 by 918.54 um, which is now fixed.

Placement
---------

Global placement left 4 cells on ``in_bank_0`` (1,084 in ``fp8``) and 4.6% of its tiles overflowed. The largest move in legalization was 60.5 um, and the channel above ``in_bank_1`` is 33% full. After the placement repair stage every mode meets the core clock at the slow corner with placement parasitics and ideal clocks:

======== ========== ========= ===========
Mode     WNS (ns)   TNS (ns)  hold (ns)
======== ========== ========= ===========
func     +0.106     0.0       -0.442
shift    +0.106     0.0       -0.442
capture  +0.106     0.0       -0.442
mbist    +0.106     0.0       -0.442
======== ========== ========= ===========

Clock tree and routing
----------------------

The SRAM branch needed one delay stage ahead of the register tree's root::

    lead  slow against the mean 0.995 to 1.042 ns, against the earliest register 0.690 to 0.736 ns
    lead  fast against the mean 0.465 to 0.503 ns, against the earliest register 0.312 to 0.351 ns

Hold repair after the tree inserted 372 buffers. Global route finished with no overflow on any layer (31% of the resources used, 7.22 m of wire), and three rounds of antenna repair took the violations from 188 to 45 to 0. Detailed routing ended with 0 violations and 5.54 m of wire after 37 min 46 s (7.4 GB). The routed layout has 412 hold buffers (6,728 um2, 0.48% of the cell area) and a utilization of 52.4%. The flow's own final report gives -0.26 ns at the slow corner, on a path from ``scan_in[0]`` into a ring-domain scan input that only the flow's constraints time at the core clock's speed.

The netlist that sign-off writes from the database had a net and an instance both named ``sram_clock_root``, which stopped Yosys. The net was renamed ``sram_clock_trunk`` in ``6_final.odb`` by a one-line database edit, and ``flow/cts.tcl`` now gives it that name, so a rebuild produces the same netlist.

Sign-off
--------

``signoff run`` ran every group. These passed outright or had only a stale row in ``signoff/pending`` left to remove: lock, design, size, bench, coverage (99.6% lines, 92.6% branches), mutants (90% all, 80% control), gatesim (24 of 25, the failing item being the stale row), equiv, rtl, structure, placement, macros, grid, antenna, parasitics, corners, power, ir (worst drop 8.63 mV on VDD and 9.05 mV on VSS with the five taps per rail as sources, 0.72% and 0.75% of 1.2 V, against 1.6%), constrained, sdc and exceptions. Crossings failed on one entry of the configuration that no longer matched any path, and passed once it was removed (``--only crossings``).

The misses, by class:

=========== ====================================================================================================
Check       Miss
=========== ====================================================================================================
routing     1 short, VDD to VSS on Metal5 at (37.68, 18.90) um: a VDD via stack from TopMetal1 to the Metal1 rail passes through a VSS Metal5 strap of the separate strap grid
lvs         1 short, VDD with VSS at cell ``_073210_`` (634.32, 871.29) um
slack       func setup -0.539 ns (27 endpoints, FFT complex multiplier carry registers), ``jtag_tdo`` -0.099 ns, hold -0.166 ns at SRAM address pins, shift hold -1.944 ns on paths between domains into data pins
electrical  slew up to 0.994 ns at SRAM ``A_DIN`` (limit 0.595 ns), ``A_DOUT`` load up to 116 fF (limit 64 fF), fanout 16 on the SRAM read clock gates' first buffers
clocks      clock-pin slew 188 ps at the typical corner on 8 of 8,698 pins, all behind the SRAM read clock gates (limit 150 ps)
=========== ====================================================================================================

The DRC ran six decks on the GDS. Four finished with no marker; the other two were still running after 60 min when this record was written, so the run has no DRC count, no verdict line and no ``runs/signoff.csv``.

Project scripts on the final layout
-----------------------------------

=============================== ==========================================================================
Script                          Result
=============================== ==========================================================================
``check_layout.tcl``            hold cells 0.48% of cell area; five sources on TopMetal1 pins for each rail
``check_floorplan.tcl``         8 of 8 (utilization 52.4%, outline 5.000, pins, halos, layers)
``check_chains.tcl``            6 of 6 (eight chains of 1,087 flops, 2 lockup latches)
``reset_four_state.sh``         pass: 2,448 cycles and 36 output strobes with every output known
``bist_power.sh``               workload 173.76 mW, BIST 134.73 mW, ratio 0.775
``scan_shift.sh``               all 8 chains of 1,087 flops flushed with 256 bits each
=============================== ==========================================================================

``make views`` wrote the hand-off views from this layout (GDS, abstract LEF, slow and fast Liberty models, netlist, SPEF, the four modes' constraints and the chain definition). The SPEF and the timing models were written before the net was renamed and still carry ``sram_clock_root``.

The first four-state simulation of the final netlist failed: ``scan_out[7]`` was unknown, because the last flop of that chain holds ring data that has no reset by design. The check now leaves ``scan_out`` out, with that reason in the testbench, and passes. The routed grid shows the layers check's old reader of routed wires failing on a routed database (``getShapes``), which was replaced by the wire decoder.

Second whole run, with ``--record``
-----------------------------------

``signoff run --record`` ran again on the same layout, with the stale crossing entry gone and the pending rows of the first run. Every group that passed before passed again, crossings included (15 of 15). The DRC's back-end deck, which had not finished in the first run, reported 8,517 markers, all on the power grid: 4,218 TV1.a (TopVia1 width) and 4,056 TV1.b (TopVia1 spacing), where a rail's via stack and a Metal5 strap's own via both put TopVia1 cuts at one TopMetal1 crossing, and 243 M5.b (Metal5 spacing) between rail landing pads and straps placed off the rails. The front-end, wells and four further decks reported no marker. Two decks, with the well and latch-up rules, were still running after about 90 min when the session had to end, so this run too wrote no ``runs/signoff.csv``. Run ``fp10`` (``fp10.rst``) rebuilt the grid for the short and the Metal5 markers; the TopVia1 fix came after it.
