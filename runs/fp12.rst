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

Post-route repair on fp12
-------------------------

The stage on ``fp12``'s layout (``make eco-stage``, eight threads, started 20:12 beside the whole sign-off run of ``fp10``) found 179 pins to buffer, inserted 3 more buffers in ``repair_design``, resized 7 cells for setup and inserted 53 hold buffers; 243 cells were new, resized or moved and 440 nets touched, and all 88,789 signal routes were removed and routed again. Detailed routing ended with 0 violations; antenna repair left 11, 3, 1 and 1 nets after the first route and each of its three rounds, so one antenna violation (the router's check) stays. The stage's own extracted timing at the flow's two corners, before and after::

    before   worst slack max -0.187   tns max -2.777   worst slack min -0.213
    after    worst slack max -0.102   tns max -0.102   worst slack min -0.014

After the stage the flow's check finds no slew violation (66 before, nearly all at SRAM inputs), 8 ``A_DOUT`` loads of 70 to 80 fF against 64 (51 before, up to 122 fF), and 4 fanout violations on placement buffers (up to 13 loads). Utilization is 52% (2,166,897 um2, 3,806 um2 more than the base layout). The stock final report on the repaired layout reads WNS -0.10 ns, TNS -0.10 ns, 1 setup and 2 hold violations, 0 slew, 8 capacitance and 4 fanout violations.

The layout picture (``placement.png``, cell density of the routed layout in 20 um bins, SRAMs in green; written by ``scripts/placement_dump.tcl`` and ``scripts/placement_picture.py``) is of this run's repaired layout (``6_1_fill.odb`` of the ``eco`` variant).

Sign-off, in part
-----------------

``signoff run --only timing`` on the repaired layout (``eco`` variant, 7 min 39 s), against the whole run of ``fp10`` before the stage:

========================== ============================================== ===============================================
Group                      fp12 after the repair                          fp10, whole run
========================== ============================================== ===============================================
slack                      68 of 78 items; setup -0.118 ns (7 endpoints,  60 of 78; setup -0.311 ns (6 endpoints),
                           FFT carry registers), ``jtag_tdo`` -0.110 ns,  ``jtag_tdo`` -0.112 ns, hold -0.183 ns slow,
                           hold -0.020 ns fast only (2 endpoints)         -0.118 ns fast (26 endpoints)
electrical                 25 of 37; no slew miss; ``A_DOUT`` load on 27  13 of 37; slew on 92 pins; ``A_DOUT`` load on
                           pins, up to 84.7 fF                            80 pins, up to 122.1 fF
clocks                     40 of 44; 249.9 ps at one pin                  40 of 44; 257.6 ps at two pins
parasitics, corners,       pass                                           pass
constrained, sdc,
exceptions
========================== ============================================== ===============================================

The ``A_DOUT`` loads left are read-data nets that were under the limit before the stage and grew when every net was routed again; the stage buffers only what misses before its own routing. The worst setup path is now in the FFT complex multiplier (``u_excision.u_fft.negate[3]`` to ``gen_complex[2].u_complex.real_carry[22]``).

``signoff run --only routing,antenna,lvs`` on the repaired layout: the antenna check fails on one net, ``in_bank_0.fail`` on Metal3 at ``_076077_/A`` (ratio 218.44 against 200), the net that the stage's antenna rounds left. The routing check fails: 16,474 Metal2, 2,155 Metal3 and 673 Metal4 minimum-area markers, 16 Metal2 spacing markers on one net (``_042078_``) and one Metal2 notch, with the check's note that no wire has a patch, since ``extract_parasitics`` drops them. The stage had written its database after its closing extraction; ``flow/eco.tcl`` now writes it before, which has not been rerun. LVS passes (10 of 10 items, 747 s).

Whole sign-off run on the repaired layout
-----------------------------------------

``signoff run signoff/jacksnipe.toml --record`` on the same repaired layout (started 22:27, 20 min 2 s), with the kit's extra rule decks left out (``[decks] extra_rules = false``, the tool's release scope for a design of over 10,000 cells, which the tool notes in its DRC line). Every group ran. The tool's own lines::

    OPEN  antenna      0 of 1 items passed, 237 s
    OPEN  electrical   25 of 37 items passed, 524 s
    OPEN  slack        68 of 78 items passed, 533 s
    OPEN  clocks       40 of 44 items passed, 728 s
    OPEN  routing      5 of 10 items passed, 1129 s
    PASS  lvs          10 of 10 items passed, 1163 s
    OPEN  drc          3 of 5 items passed, 1190 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL jacksnipe (not signed off): 23 passed; failed: record; open: routing, antenna, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every other group passed: lock, design, size, bench, structure, equiv, crossings, coverage, placement, gatesim, mutants, grid, macros, power, parasitics, corners, constrained, exceptions, sdc, ir, rtl, goals. Slack, electrical and clocks gave the figures of the ``--only timing`` run above. DRC (main decks) found 2 Metal2 width markers (M2.a) and 6 Metal2 space markers (M2.b), at the places where the routing check finds the spacing and notch markers; the TopVia1 markers of ``fp10`` are gone. ``record`` failed only because the pending list still held a row for the record, which this run wrote (16 figures in ``runs/signoff.csv``, not compared); the tool asks for the row to be removed. Figures: setup slack -0.118 ns, hold slack -0.020 ns, 1,409,600 um2 of cells, 5.50 m of wire, 169.98 mW.
