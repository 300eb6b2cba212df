Run fp12: the committed flow from global placement, and the post-route repair
=============================================================================

Run ``fp12`` took ``fp11``'s synthesis and floorplan (with the TopVia1 fix in the grid step) on from global placement with ``make final`` on eight threads, without ``fp11``'s repair margins, and then ran the post-route repair stage (``make eco-stage``, ``flow/eco.tcl``) on its routed layout.

Base layout
-----------

Placement and the clock tree came out as ``fp10``'s, cell for cell: 289 hold buffers after the tree, and the same SRAM clock lead::

    lead  slow against the mean 0.990 to 1.058 ns, against the earliest register 0.542 to 0.610 ns
    lead  fast against the mean 0.474 to 0.531 ns, against the earliest register 0.261 to 0.318 ns

Global route: no overflow, 7.17 m (22 min 2 s, with repair: 212 slew and 67 capacitance violations, 346 buffers). With the scan inputs false for setup into the ring and TAP domains (new since ``fp10``), setup repair no longer stalls on ``scan_in[0]``. Detailed routing: 0 violations, 5.52 m, 1 h 14 min 34 s on eight threads while other runs shared the machine; no antenna violation. The flow's final report (slow corner, its extraction): WNS -0.19 ns, TNS -2.78 ns (``fp10``: -0.35 and -3.29), 66 slew, 51 capacitance and 3 fanout violations, all slew and capacitance at SRAM pins. Utilization 52% (2,163,091 um2 of cells and macros).

Post-route repair, tried on run fp10
------------------------------------

The stage was first run on ``fp10``'s routed layout (four threads, at low priority beside other runs), before it had its own buffers at the pins:

- Extracted, the layout read setup WNS -0.349 ns, TNS -3.286 ns and hold WNS -0.213 ns at the flow's two corners. ``repair_design`` warned ``EST-0027`` (no estimated parasitics, wire-load models used) and inserted 59 buffers, but left the SRAM pin slews as they were: 88 slew, load and fanout violations after the stage against 121 before, the worst still ``ola_bank_0`` ``A_DIN[44]`` at 1.18 ns, driven by a ``sg13g2_buf_1`` over a 141 um wire. Hence the buffers at the pins, which the stage now places before ``repair_design``: on ``fp10``'s layout that pass found 86 pins over a limit and 111 SRAM inputs within 20% of theirs, and inserted 136 buffers (run alone on the repaired database, outside the flow).
- Setup repair resized 8 cells (TNS -3.286 to -0.466 ns; the worst path, from ``scan_in[0]``, was still timed in ``fp10``'s constraints); hold repair inserted 54 buffers (-0.213 to -0.008 ns after routing).
- Detailed routing of ``fp10``'s existing wires stopped at once with ``DRT-1010`` (unsupported non-orthogonal wire) on untouched SRAM and port nets: the router misreads its own wires when it reads a routed database back. The stage therefore removes every signal wire (88,868) and routes all nets again inside their guides. That took 1 h 17 min on four threads (0 violations after about 60 iterations; a TopMetal1 short stood for some 30 of them), then three rounds of antenna repair, which left one antenna violation on one net.

The run on ``fp12``'s layout found 179 pins to buffer, inserted 3 more buffers in ``repair_design``, resized 7 cells for setup and inserted 53 hold buffers; 243 cells were new, resized or moved and 440 nets touched. Its detailed routing was still running at this record's writing.
