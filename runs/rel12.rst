Run rel12: release 1.2, revision 2 laid out from its sources with the crossing change
=====================================================================================

Run ``rel12`` builds release 1.2: revision 2's function, with ``eco/rev2.patch`` now part of the sources, and the crossing change of commits ``17fe2bb`` and ``78f175f`` (``doc/plan.rst``, section Domain crossings; design review row R2-3). It is ``make NUM_CORES=8 signoff`` in a fresh clone outside the working tree, with an empty ``build/``. Release 1.1 was an ECO on release 1.0's layout; this layout is built from RTL, so every cell moved.

Global route
------------

The first attempt (commit ``78f175f``) stopped at global route::

    Metal3          536756        287631           53.59%             1 /  0 /  2
    Metal5          828254        240077           28.99%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

All three overflows lay in column A's north channel, between in_bank_1 (N1) and in_bank_0 (N2), near x = 750 and x = 1,385 um, one track over in each. The nets in those cells were mostly tie nets of in_bank_1's BIST mask pins. in_bank_1 faces south, and global placement had left the tie cells of its pins in the channel north of it, so each tie net ran along the channel to the macro's end and round it. A third overflow was a bit-mask net of in_bank_0 pushed into a cell over the macro's edge, where the channel was full.

Two changes of capacity were tried first and withdrawn. A region adjustment of the seven channels can only lower capacity in OpenROAD, and one that reached a cell over a macro edge underflowed (``GRT-0113``, Metal3 given 26 times its resources). A layer adjustment of 0.45 on Metal3 and 0.1 on Metal5 for global routing alone raised capacity by 9% and left twelve overflows in the same two places. The fix moves the cause: ``flow/route_ties.tcl`` runs before global routing and moves every SRAM tie cell beside its pin, outside the pin edge, with every other cell locked in legalization. This is the procedure that the post-route repair already ran (``flow/macro_ties.tcl``, now shared)::

    [INFO FLW-0950] 2047 SRAM tie cells moved beside their pins.
    Metal3          536756        282174           52.57%             0 /  0 /  0
    Metal5          828254        223036           26.93%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 7263115 um

The wire length fell from 7.45 m to 7.26 m.

Flow
----

The run that reached the GDS started at 14:42 from the clock tree database of the first attempt, whose synthesis, placement and clock tree the later commits do not touch (``make`` redid only the stages whose inputs changed).

================================= =========== ===============================================
Stage                             Finished    Figures
================================= =========== ===============================================
synthesis                         13:46       75,846 cells
placement and repair              14:00       func, shift, capture and mbist WNS +0.118 ns, TNS 0 (slow, placement parasitics)
clock tree                        14:04       305 hold buffers; SRAM lead 0.898 to 0.955 ns slow, 0.427 to 0.476 ns fast
global route and repair           15:25       no overflow, 7.26 m; repair ended at WNS -0.543 ns on global-route parasitics
detailed route, antenna rounds    15:59       0 violations
fill, report, GDS                 16:06
repair round 1 and its check      16:42       893 pin buffers, 12 clock repeaters, every net routed again; check WNS -0.287 ns
repair round 2 and its check      16:59       23 pin buffers, 183 nets routed again; check WNS +0.046 ns, hold +0.098 ns
report and GDS                    17:06
clock report of each corner       17:08       SRAM lead 0.995 to 1.050 ns slow, 0.468 to 0.516 ns fast
================================= =========== ===============================================

The stage checks time ``scan_en`` at the core clock's speed, as the flow's constraints do, and the worst path of round 1's check and of round 2's repair ended at a scan enable pin. Sign-off holds ``scan_en`` at 0 in the functional modes.

``make signoff`` went on to its ``signoff run`` in the clone, which was stopped after its first checks, because the clone held the testbench and documents of commit ``f455cf0`` and ``runs/signoff.csv`` of release 1.1. The project's own checks then ran in the clone on the final layout (below). The sign-off run of record ran from the working tree at commit ``9f49537`` on the clone's layout, with ``--record``, and wrote ``runs/signoff.csv``. The layout's inputs (RTL outside its assertions, constraints, flow scripts) are the same at both commits.

Sign-off
--------

The first whole run (``signoff run signoff/jacksnipe.toml --record``, 17:09 to 17:25) failed one check::

    FAIL  crossings    12 of 15 items passed, 452 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_bist_crossing.u_destination_reset.u_sync.q
            (jtag_tck) to u_bist_crossing.u_clearing_sync.capture (clk), u_ring_crossing.u_destination_reset.u_sync.q
            (ring_clk) to u_ring_crossing.u_clearing_sync.capture (clk). ...

These are the new paths by which the core's side of each crossing waits for the far side's clear (``doc/plan.rst``, section Domain crossings). They were added to the shared sign-off settings with their reason, and the whole run was repeated (17:26 to 17:42)::

    PASS  bench        17 of 17 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  gatesim      24 of 24 items passed, 340 s
    PASS  crossings    16 of 16 items passed, 371 s
    PASS  mutants      2 of 2 items passed, 411 s
    PASS  electrical   37 of 37 items passed, 419 s
    PASS  slack        84 of 84 items passed, 444 s
    PASS  ir           2 of 2 items passed, 845 s
    PASS  lvs          10 of 10 items passed, 903 s
    PASS  drc          3 of 3 items passed, 987 s
    figures: ... power_mw=170.49 period_ns=6.944 setup_slack_ns=0.13587 hold_slack_ns=0.09788 ...
    SIGNOFF PASS jacksnipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the figures into ``runs/signoff.csv``. The worst setup path runs from an overlap-add bank's read register to its collar's first-address register (+0.136 ns, slow), and the worst hold path lies in the FFT's complex multiplier (+0.098 ns, fast). The SRAM read lead is 0.995 to 1.050 ns at the slow corner and 0.468 to 0.516 ns at the fast corner, inside its window.

=========================== ==================== ====================
Figure                      Release 1.1 (rel11)  Release 1.2 (rel12)
=========================== ==================== ====================
setup, func and mbist       +0.103 ns            +0.136 ns
hold, fast                  +0.088 ns            +0.098 ns
IR drop                     0.73%                0.77%
power at the workload       170.2 mW             170.5 mW
cell area                   1,429,433 um2        1,438,132 um2
wire length                 5.47 m               5.54 m
cells (size check)          71,086               71,094
=========================== ==================== ====================

Own checks
----------

``make signoff`` ran the project's own checks in the clone on the final layout after its sign-off run was stopped, and the chain checks ran from the working tree on the same layout, because ``make`` stops the own checks at the first failing target::

    ok   hold_cell_area  1042 cells, 17015 um2 of 1438132 um2 (1.18%), limit 10%
    check_layout: all 3 items passed
    RESET PASS: 2448 cycles and 36 output strobes, every output known
    workload 174.56 mW, bist 135.66 mW, ratio 0.777
    BIST POWER PASS
    BIST FAULT PASS
    FAIL utilization   53.1% (cells 1438132 um2 times 1.00, macros 757337 um2, core 4135206 um2), target 52% +-1.0
    check_floorplan: 1 of 8 items failed
    ok   lengths   8 chains of 1088/1088/1089/1089/1089/1089/1089/1089 flops, spread 0.09% of the longest, limit 1%
    ok   lockups   2 latches, one at each change of clock
    check_chains: all 6 items passed
    scan shift: all 8 chains passed

The utilization is 0.09 points over the check's limit, about 3,700 um2 of cells. Release 1.1's layout had 52.9%. The hold cells grew from 701 (11,447 um2) to 1,042 (17,015 um2), and the post-route repair's first round put 893 buffers at pins. The outline is fixed, so the next step is area recovery after the repair, resizing cells with setup slack and removing repair buffers that no limit needs, followed by incremental routing. It was not written or run in this run, and the miss stands in ``signoff/pending``.

Release run
-----------

``signoff run signoff/jacksnipe.toml --release -j 8`` ran on the same layout from 17:44 to 18:03, with the working tree at commit ``30f71d4``::

    PASS  equiv        6 of 6 items passed, 110 s
    PASS  bench        17 of 17 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  gatesim      24 of 24 items passed, 776 s
    PASS  lvs          10 of 10 items passed, 856 s
    PASS  drc          3 of 3 items passed, 917 s
    PASS  mutants      2 of 2 items passed, 1052 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS jacksnipe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Coverage was 99.6% of lines and 92.7% of branches, and the design's own testbench caught 27 of 30 mutants and 17 of 20 in control logic (``runs/mutants.rst``).

Not run
-------

``make views`` on this layout, the kit's extra DRC decks and density rules, and a second clean-clone ``make signoff`` that runs to the end.
