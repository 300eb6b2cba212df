Run fp10: power grid rebuilt on the rails, clock fanout split
=============================================================

Run ``fp10`` took the frozen RTL from synthesis to GDS with ``make final`` on eight threads, with three changes against ``fp9``: the Metal5 straps centred on rails of their own supply and the grid check after the grid step (``flow/pdn.tcl``, ``flow/pdn_check.tcl``), a leaf buffer beside each macro on the SRAM clock branch and clock nets over eight loads split behind new buffers (``flow/cts.tcl``), and a fanout limit of 8 in the flow's constraints. The TopVia1 fix (``flow/pdn_vias.tcl``) and the flow's false path from ``scan_in`` came after the run had passed the grid step, so this run still has the doubled TopVia1 arrays at every strap crossing.

Why: sign-off of ``fp9`` found a VDD-VSS short in the routing and LVS checks. The grid check, run on ``fp9``'s floorplan database, found 2,156 places where a rail's via stack or its Metal5 landing pad of one supply overlaps a Metal5 strap of the other; the DRC's back-end deck, which finished only in the recorded run of ``fp9``, found 4,218 TopVia1 width markers, 4,056 TopVia1 spacing markers and 243 Metal5 spacing markers, all on the grid.

Grid
----

The grid step reported ``PDN overlaps: 0``. Every macro keeps 136 Metal4-to-Metal5 vias on each supply (68 pins per strap, two straps per supply), counted on the same floorplan outside the flow.

Placement and clock tree
------------------------

Synthesis is unchanged: 75,763 cells. After the placement repair stage every mode meets the core clock at the slow corner with placement parasitics and ideal clocks (WNS +0.104 ns, TNS 0 in func, shift, capture and mbist).

The tree step split four clock nets (``FLW-0941``), each of 16 loads over two buffers: the root nets of the three input banks' read clocks and of a tracker's commit clock. The SRAM branch now ends in 15 leaf buffers. Three delay stages went ahead of the register tree's root (one in ``fp9``)::

    lead  slow against the mean 0.990 to 1.058 ns, against the earliest register 0.542 to 0.610 ns
    lead  fast against the mean 0.474 to 0.531 ns, against the earliest register 0.261 to 0.318 ns

Hold repair after the tree inserted 289 buffers (372 in ``fp9``).

Global route finished with no overflow (7.17 m of wire, 30.9% of the resources). Its repair found 212 slew and 67 capacitance violations and inserted 346 buffers; setup repair stopped at -0.611 ns on ``scan_in[0]`` into the ring-domain flop that leads chain 0, a path that sign-off does not time at the core clock's speed (now false for setup in the flow's constraints), and hold repair left -0.048 ns at ``in_bank_2.pin_address[0]``.

Detailed routing ended with 0 violations and 5.52 m of wire after 39 min 42 s on eight threads (6.2 GB), with no antenna violation left. The routed layout has 52% utilization (2,163,136 um2 of cells and macros, the flow's figure).

The flow's own final report (slow corner, its extraction) reads WNS -0.35 ns and TNS -3.29 ns (``fp9``: -0.26 and -0.68), 66 slew violations (55), 48 capacitance violations (48) and 3 fanout violations (15), all of slew and capacitance still at SRAM ``A_DIN`` and ``A_DOUT`` pins. The register clock arrivals spread from 3.367 to 4.143 ns at the slow corner, wider than in ``fp9``, and the split clock nets and the flow's fanout limit did not shorten the slowest paths.

Sign-off, in part
-----------------

Only the two checks that ``fp9`` failed on the grid were run on this layout; the rest of ``signoff run`` was not run on it.

``signoff run --only routing`` on this layout: 6 of 7 items pass, and the one that fails is the pending row for ``fp9``'s short, which has nothing left to cover and was removed. There is no short and no spacing marker.

The layout picture (``placement.png``) was of this run until run ``fp12`` replaced it.

``signoff run --only lvs`` on this layout (818 s): 10 of 11 items pass, and the one that fails is the pending row for ``fp9``'s short, which was removed as well. The layout matches the netlist with the SRAMs as black boxes.

Whole sign-off run
------------------

``signoff run signoff/jacksnipe.toml --record`` ran on this layout with the constraints of the current tree (scan inputs held low in func and mbist, register-to-D paths untimed for hold in shift mode), started at 17:53. Groups that pass: lock, design, size, structure, bench, antenna, equiv, coverage (lines 99.6%, branches 92.6%), crossings (15 of 15), placement, grid, gatesim (24 of 24), macros, parasitics, power, mutants, corners, exceptions, constrained, sdc, routing, ir, rtl and lvs (10 of 10). Three timing groups stay open:

- slack, 60 of 78 items: setup -0.311 ns in func at the slow corner, 6 of 19,493 endpoints, the worst from ``u_mbist.bus_active`` through a hold delay cell (0.64 ns) and two long wires into ``ola_bank_0.u_sram.read_issued``; ``jtag_tdo`` output setup -0.112 ns in func, shift and capture; hold -0.183 ns (slow), -0.132 ns (typical), -0.118 ns (fast, 26 endpoints) at SRAM BIST data pins, such as ``spec_bank_b1.u_sram.u_macro/A_BIST_DIN[19]``, in all four modes (from the run's timing tables). In mbist the worst setup endpoint is ``jtag_tdo`` (6 endpoints miss). The shift mode's 82 hold misses between clock domains into D pins are gone (worst shift hold is now the SRAM pins').
- electrical, 13 of 37 items: slew over the limit on 92 pins at the slow corner (90 SRAM inputs; the worst is a gate output at 3.23 ns against 2.507), 25 at the typical corner (``ola_bank_0`` ``A_DIN[20]`` 0.725 ns against 0.476) and 4 at the fast corner; ``A_DOUT`` load over 64 fF on 80 pins (slow, up to 122.1 fF). No fanout miss is left (fp9: up to 21).
- clocks, 40 of 44 items: clock-pin slew at the typical corner 257.6 ps (limit 150) at ``spec_bank_b0.u_sram.read_issued``, 2 of 8,698 pins, in every mode.
- drc: the back-end deck found 12,720 TV1.a markers, all on the doubled TopVia1 arrays at strap crossings (the TV1.b and M5.b markers of ``fp9`` are gone with the rail-centred straps); front-end, wells and the extra decks 0, 1, 2, 3 and 5 found none. Extra deck 0 (well rules) took 3 h 4 min on one thread; extra deck 4 (latch-up rules, one thread) was still running after more than 4 h when the session ended, so the run did not finish and ``runs/signoff.csv`` was not written.
