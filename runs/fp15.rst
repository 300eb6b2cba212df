Run fp15: the post-route repair as committed, both rounds
=========================================================

Run ``fp15`` is ``make eco-stage`` of this revision (``flow/eco.tcl``, ``flow/eco_parasitics.tcl``, ``flow/eco_check.tcl``) on ``fp12``'s routed base layout, eight threads: round 1 from 06:20 to 07:08, its check at 07:10, round 2 from 07:10 to 07:29, its check at 07:31, final report and GDS at 07:38 (1 h 18 min in all). Against ``fp14`` it times changed nets on placement estimates, repairs slew and load at 10% and 20% margin, buffers slow drivers on paths under the setup margin, and in round 2 buffers register and gate outputs over 80% of their load limit (``runs/fp14.rst`` gives the reasons).

Round 1
-------

::

    ECO before repair   worst slack max -0.330   tns max -13.239   worst slack min -0.183
    ECO: 2044 SRAM tie cells moved beside their pins
    ECO: 5 clock repeaters
    ECO: 1017 buffers at pins that miss or near a slew or load limit, or lie far from their net
    [INFO RSZ-0036] Found 15 capacitance violations.
    [INFO RSZ-0038] Inserted 3 buffers in 18 nets.
    [INFO RSZ-0040] Inserted 24 buffers.
    [INFO RSZ-0051] Resized 297 instances: 297 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 58 hold buffers.
    ECO: 3445 cells new, resized or moved; 4756 nets touched
    ECO: 85436 signal routes removed
    ECO: router violations 0, on nets:

With wires on the nets that it changes, setup repair now resized 297 cells (``fp14``: 45) and hold repair needed 58 buffers (``fp14``: 345). No path under the margin had a driver over 0.4 ns, so no drive buffer was added. The first route of every net took 21 min 9 s; the antenna rounds found 45, 2 and 0 nets. Round 1's check, in a session of its own::

    ECO final layout    worst slack max -0.095   tns max -0.270   worst slack min 0.065

Round 2
-------

::

    ECO: 19 buffers at pins that miss or near a slew or load limit, or lie far from their net
    [INFO RSZ-0036] Found 4 capacitance violations.
    [INFO RSZ-0038] Inserted 1 buffers in 5 nets.
    [INFO RSZ-0040] Inserted 5 buffers.
    [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 32 hold buffers.
    ECO: 77 cells new, resized or moved; 153 nets touched
    ECO: router violations 0, on nets:
    ECO final layout    worst slack max 0.100   tns max 0.000   worst slack min 0.083

The router routed the 153 touched nets and cleared the wires that it read back in 5 min 41 s; one antenna round followed (1 net).

Sign-off
--------

``signoff run signoff/jacksnipe.toml --record`` on round 2's layout (07:39, 24 min, eight threads, empty pending list)::

    PASS  electrical   37 of 37 items passed, 477 s
    PASS  slack        78 of 78 items passed, 492 s
    PASS  routing      6 of 6 items passed, 1041 s
    PASS  drc          3 of 3 items passed, 1062 s
    PASS  ir           2 of 2 items passed, 1143 s
    PASS  clocks       44 of 44 items passed, 1155 s
    PASS  lvs          10 of 10 items passed, 1204 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jacksnipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================== ================== ==================
Figure                          Round 2's check    Sign-off
=============================== ================== ==================
setup, func and mbist, slow     +0.100 ns          +0.103 ns
hold, fast                      +0.083 ns          +0.088 ns
=============================== ================== ==================

The check's figures are taken with the flow's constraints, in which the scan controls are free, so its worst endpoints are scan-enable paths that sign-off's modes hold by case analysis; its register-to-register paths matched sign-off's to the picosecond in ``fp14``. Other figures of the run: 1,429,200 um2 of cells, 5.46 m of wire, 170.2 mW, static IR drop 0.73% (8.8 mV), register clock-pin slew 86.5 ps at the typical corner.

The project's own checks on this layout (``make own-checks``, exit 0): hold cells 0.80% (701 cells, 11,447 um2), five taps per rail, four-state reset pass, BIST 135.49 mW against the workload's 174.74 mW, floorplan 8 of 8 (utilization 52.9%), chains 6 of 6 (8 x 1,087 flops, 2 lockups), scan shift 8 of 8 chains. Clock report (``make final-report``): SRAM clock lead 0.992 to 1.060 ns slow and 0.474 to 0.532 ns fast against the mean register arrival; register clock-pin slew at most 0.107 ns at the typical corner; the TDO register clocked 0.109 ns after the port at the slow corner.

Not run: the extra DRC decks (left out by the release setting), ``make views``, and a ``make signoff`` from a clean checkout. The base layout is ``fp12``'s, whose flow files are unchanged since.
