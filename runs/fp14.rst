Run fp14: repair on sign-off's corner parasitics, and a second incremental round
================================================================================

Run ``fp14`` is the post-route repair of this revision on ``fp12``'s routed base layout, eight threads: round 1 (``make eco-stage``, started 03:30, 6_1_fill.odb at 04:19, final report and GDS at 04:26), then round 1's own check and round 2 (``make eco-check1 eco-round2``, 04:41 to 05:01), each followed by the whole ``signoff run``. It answers the four kinds of miss that ``fp13`` left.

Parasitics at each corner
-------------------------

Sign-off extracts the layout once with the kit's rules and writes one SPEF a corner, with nominal resistance and the capacitance scaled by its ``C_UNIT``: 1.12 for the slow corner, 0.88 for the fast corner (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF`` in its ``parasitics/`` files). It also sets the via resistances, and the kit's technology LEF gives Via3 none. The stage had extracted once at nominal and read that file into both corners, so it read the slow corner's capacitance 12% low.

The stage now does what sign-off does (``flow/eco_parasitics.tcl``). In scratch sessions on ``fp13``'s final layout, one mode and corner a session with the sign-off constraints:

================================== ================ ======================== ===============
Path                               Sign-off's SPEF  Stage's extraction, new  Sign-off
================================== ================ ======================== ===============
setup, slow, FFT ``real_sum[20]``  -0.0828 ns       -0.0828 ns               -0.083 ns
hold, fast, ``spec_bank_b1``       -0.0026 ns       -0.0026 ns               -0.003 ns
``A_BIST_ADDR[3]``
================================== ================ ======================== ===============

On ``fp14`` the stage's own figures, read in a new session, and sign-off's agree to the picosecond: round 1's layout -0.1334 ns (sign-off -0.13335 ns), round 2's -0.0678 ns (sign-off -0.067777 ns), both on the FFT endpoints from ``u_excision.u_fft.negate[3]``.

The same stage session read round 1's layout at -0.491 ns after routing, where a new session read -0.133 ns, so the stage no longer reports after routing and ``flow/eco_check.tcl`` reads each round's layout in a session of its own.

Round 1: every net routed again
-------------------------------

The stage's lines::

    ECO before repair   worst slack max -0.330   tns max -13.239   worst slack min -0.183
    ECO: TDO clock: _076095__34327 moved to the jtag_tck port net; removed 1 idle buffers: wire34389
    ECO: 2044 SRAM tie cells moved beside their pins
    ECO: 5 clock repeaters
    ECO: 1017 buffers at pins that miss or near a slew or load limit, or lie far from their net
    ECO: 3295 cells new, resized or moved; 4563 nets touched
    ECO: 85639 signal routes removed
    ECO: router violations 0, on nets:

``repair_design`` inserted 3 buffers and resized 1 cell, setup repair resized 45 cells (459 endpoints under the margin), hold repair inserted 345 buffers. The first route of every net took 24 min 38 s, against 53 min 49 s in ``fp13``; the antenna rounds found 41, 3 and 0 nets. The stage took 49 min, and 56 min with the final report and GDS (``fp13``: 1 h 59 min).

Whole ``signoff run`` on round 1's layout (04:27, 25 min, six threads)::

    OPEN  electrical   33 of 37 items passed, 1251 s
    OPEN  slack        76 of 78 items passed, 1256 s
    FAIL  routing      6 of 7 items passed, 1518 s
    FAIL  lvs          10 of 11 items passed, 1079 s
    SIGNOFF FAIL jacksnipe (not signed off): 26 passed; failed: routing, lvs; open: slack, electrical

Routing and LVS failed only on their pending rows (``nothing fails under the pending row``): the short is gone and the layout matches. Slack: setup -0.133 ns on 4 endpoints in func and mbist at the slow corner, hold met (+0.030 ns). Electrical: one load, 305.6 fF at ``spec_bank_b3.address_1[0]`` Q (limit 300 fF).

Round 2: only the touched nets
------------------------------

Round 2 reads round 1's layout and the parasitics that round 1's check extracted. Its first try extracted in its own session, and the router then stopped at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4431.36, 843.07) end=(4431.84, 829.08), layer Metal2 on net net640
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4592.16, 423.78) end=(4572, 424.2), layer Metal3 on net out_q[9]

This is the cause of the ``DRT-1010`` that made the stage route every net since ``fp12``: the extraction reorders the wires in memory, and the router then cannot read the wires that it did not route in that session. A plain session that reads the base layout and routes once reads it without the error (see below). With the parasitics read from a file, round 2 ran::

    ECO before repair   worst slack max -0.133   tns max -0.274   worst slack min 0.024
    ECO: 19 buffers at pins that miss or near a slew or load limit, or lie far from their net
    ECO: 71 cells new, resized or moved; 141 nets touched

``repair_design`` inserted 3 buffers in 4 nets, setup repair resized 2 cells and swapped the pins of 6 (``RSZ-0062``, its own figure +0.086 ns), hold repair inserted 47 buffers. The router started at 674 violations, most of them in wires that it read back, and reached 0 after seven passes in 4 min 44 s. The round took 12 min, and 19 min with its check, the final report and GDS.

Whole ``signoff run`` on round 2's layout (05:05, about 25 min, eight threads): setup -0.0678 ns on 4 FFT endpoints in func and mbist (0.220 ns in all), hold met, one load of 300.1 fF at ``u_excision.u_fft.gen_complex[2].u_complex.u_rounding.imag_round_bits[1]`` Q; routing, LVS, DRC, antenna, clocks and every other group pass.

Why the repair read +0.086 ns where the layout gave -0.068 ns: a net that the repair changes (a resized driver, swapped pins) loses its extracted parasitics, and with no estimate source set it is timed without a wire (``EST-0027``).

The failing path, from sign-off's slow corner on round 2's layout::

    0.0426    0.5977    0.5202    7.3840 v _114098_/Y (sg13g2_nand3_1)
    0.1370    0.2319    0.3262    7.9590 ^ place22698/X (sg13g2_buf_4)
    0.0577    0.8203    0.8184    8.7774 v _114112_/Y (sg13g2_nand3_1)
    ...
                                 -0.0678   slack (VIOLATED)

The launch register ``negate[3]`` sits at (2056, 339) um and the multiplier's registers at about (2861, 221) um, so the path crosses 800 um of the central band, and two NAND3 cells of the only size the kit has drive 43 and 58 fF. The repair tried to buffer them and failed each time (``RSZ-0075 makeBufferedNet failed for driver _114112_/Y``). The launch register's own input has 3.26 ns of slack.

Round 2 repeated (fp14b)
------------------------

Round 2 was repeated on the same round 1 layout (six threads, 05:21 to 05:43 with the final report and GDS) with three changes to the stage: changed nets are timed on placement estimates while every other net keeps its extracted parasitics, ``repair_design`` works with 20% margin on load and 10% on slew, and a driver on a path still under the setup margin whose transition exceeds 0.4 ns gets a buffer at its output. In a scratch session on round 2's layout, that last step buffered ``_114112_`` (0.820 ns) and ``_114098_`` (0.598 ns) among nine drivers and moved the FFT endpoints over +0.1 ns in the session's view. In the repeated round the repair itself, now seeing wires on the nets it changes, buffered the path (3 buffers inserted, 2 cells resized, 3 pin swaps) and left no path under the margin, so the drive buffers had nothing to do::

    ECO before repair   worst slack max -0.133   worst slack min 0.024
    ECO: 19 buffers at pins that miss or near a slew or load limit, or lie far from their net
    [INFO RSZ-0036] Found 13 capacitance violations.
    [INFO RSZ-0038] Inserted 3 buffers in 16 nets.
    [INFO RSZ-0040] Inserted 3 buffers.
    [INFO RSZ-0032] Inserted 46 hold buffers.
    ECO: 73 cells new, resized or moved; 139 nets touched
    ECO final layout    worst slack max 0.101   worst slack min 0.097

Whole ``signoff run`` on this layout (05:46, 31 min, six threads, with an empty pending list)::

    FAIL  electrical   33 of 37 items passed, 591 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_excision.u_fft.gen_complex[2].u_complex.u_rounding.imag_round_bits[1]$_DFF_PN0_/Q 300.1 fF (at most 300)
    PASS  slack        78 of 78 items passed, 604 s
    PASS  drc          3 of 3 items passed, 1315 s
    PASS  routing      6 of 6 items passed, 1323 s
    PASS  clocks       44 of 44 items passed, 1435 s
    PASS  lvs          10 of 10 items passed, 1871 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.11043, recorded as -0.082804 (within 0.139)
    SIGNOFF FAIL jacksnipe (not signed off): 28 passed; failed: electrical, record

Setup +0.110 ns and hold +0.099 ns in every mode; the record fails only because ``runs/signoff.csv`` still holds ``fp13``'s figures. The one load over its limit is a scan connection from a register output to ``imag_high_carry[7]`` SCD, 113 um away, whose wire came out at 294.7 fF in round 1's reroute. Round 2 did not touch it, and ``repair_design`` with its 20% margin left it. ``report_check_types -violators``, on which the stage's pin buffers rely, did not list it at a slack of -0.1 fF. Round 2 therefore also buffers every register or gate output over 80% of its 300 fF limit (run ``fp14c`` and ``fp15``); on this layout that rule finds nine outputs, this one among them.

The project's own checks on this layout (``make own-checks``, exit 0): hold cells 0.83% (726 cells, 11,855 um2), five taps per rail, four-state reset pass, BIST 135.51 mW against the workload's 174.75 mW, floorplan 8 of 8 (utilization 52.8%), chains 6 of 6 (8 x 1,087 flops, 2 lockups), scan shift 8 of 8 chains. Clock report (``make final-report``): SRAM clock lead 0.992 to 1.060 ns slow and 0.474 to 0.532 ns fast against the mean register arrival; register clock-pin slew at most 0.107 ns at the typical corner; the TDO register clocked 0.109 ns after the port at the slow corner.

Round 2 repeated again (fp14c)
------------------------------

Round 2 was run once more on the same round 1 layout (six threads, 06:20 to 06:42 with the final report and GDS), now with the buffers at register and gate outputs over 80% of their load limit. The stage found 28 pins to buffer (``fp14b``: 19), ``repair_design`` then found 4 capacitance violations at its margin (``fp14b``: 13) and inserted 3 buffers in 7 nets; setup and hold repair did as in ``fp14b``::

    ECO: 28 buffers at pins that miss or near a slew or load limit, or lie far from their net
    ECO: 83 cells new, resized or moved; 158 nets touched
    ECO final layout    worst slack max 0.101   worst slack min 0.095

The router went from 683 violations to 0 in seven passes. Whole ``signoff run --record`` on this layout (06:44, 32 min, six threads, empty pending list)::

    PASS  electrical   37 of 37 items passed, 1213 s
    PASS  lvs          10 of 10 items passed, 1222 s
    PASS  slack        78 of 78 items passed, 1222 s
    PASS  routing      6 of 6 items passed, 1473 s
    PASS  clocks       44 of 44 items passed, 1570 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jacksnipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.109 ns, hold +0.099 ns, 1,428,100 um2 of cells, 5.47 m of wire, 170.23 mW. This layout's round 1 is ``fp14``'s, which ran before the stage timed changed nets on placement estimates and before its ``repair_design`` margins; run ``fp15`` is the stage as committed, from the base layout.

Electrical misses of fp13, and why they survived
------------------------------------------------

=========================================== ===================================================================== ==================
Miss in ``fp13``                            Cause found in its layout                                             ``fp14``
=========================================== ===================================================================== ==================
slew 0.6037 ns, in_bank_1 ``A_BIST_WEN``    driven by a 2x buffer 357 um away; the stage judged it at nominal C   buffer at the pin
load 75.76 fF, in_bank_2 ``A_DOUT[1]``      its only load, a repeater, lay 217 um from the pin                    buffer at the pin
load 330.5 fF, ``spec_bank_b3.compare_1`` Q a scan connection detoured about 575 um east and back in the reroute; under the limit at nominal C     passes
=========================================== ===================================================================== ==================

The layout of ``fp13`` had 403 SRAM inputs with their driver over 150 um away (245 of them ``A_DIN``) and 305 ``A_DOUT`` outputs with a load over 100 um away. The stage now buffers every such pin, whatever its extracted figure, so a detour in the reroute cannot take it over its limit. The loads that remained (305.6 fF in round 1, 300.1 fF in round 2) are register outputs that the reroute moved over the limit after ``repair_design`` had left them just under it (see ``fp14b`` below).

The Metal5 short of fp13
------------------------

The router had reported it. ``fp13``'s last antenna round ended at one violation, and the stage's own report named it::

    violation type: Short
        srcs: net:VDD net:net407
        bbox = (921.5000, 734.3000) - (921.7000, 739.9000) on Layer Metal5

The stage did not read that report. ``net407`` ties in_bank_1 ``A_BIST_BM[26]`` high, from a tie cell that global placement had put 83 um away on the far side of the macro, so its wire had to cross the macro between the Metal5 supply straps. Of ``fp13``'s 2,047 tie cells on SRAM pins, 776 lay over 20 um from their pin and about 160 on the far side of their macro. The grid and the router's view of it were not at fault: the strap is in the database as an ordinary special wire, and the router counted the short.

The stage now moves every SRAM tie cell beside its pin, outside the pin edge (round 1: 2,044 moved), and reads the router's report after the antenna rounds: the nets in any violation are routed again from scratch, twice at most, and the stage stops with ``FLW-0949`` if any violation remains. ``fp14``'s rounds ended at 0, and sign-off's routing and LVS checks pass on both layouts.

Run time of the stage
---------------------

A scratch session read the base flow's ``6_1_fill.odb`` with ``read_db`` alone, removed one net's wire and ran ``detailed_route`` for two passes (four threads): no ``DRT-1010``, and 267 violations in the wires read back (194 Metal1 and 63 Metal2 spacing, 10 on TopMetal1), most on clock nets with the tree's non-default rule, against 0 when the router wrote them. So the read-back itself costs a few passes, and the full reroute of round 1 was needed only because round 1 extracts in its own session. Round 2 shows the incremental form: 141 nets, 4 min 44 s of routing. Round 1 could read its parasitics from a separate session as well and route only its 4,563 touched nets; that is not run yet, so round 1 still routes every net (now 24 min 38 s, since the tie cells no longer cross the macros).

Not run
-------

``make final-report`` and ``make own-checks`` were not run on round 1's and round 2's layouts, only on ``fp14b``'s. The extra DRC decks were not run.
