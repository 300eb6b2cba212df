Run fp13: the revised post-route repair on fp12's routed layout
===============================================================

Run ``fp13`` is ``make eco-stage`` with the repair stage of this revision (``flow/eco.tcl``) on ``fp12``'s routed base layout (``fp12``'s own record describes that layout), eight threads, started 22:40, then the stock final report and GDS (done 00:45), the clock report of each corner (``make final-report``), the whole ``signoff run --record`` and the project's own checks (``make own-checks``).

What the stage did
------------------

The stage's own lines::

    ECO: TDO clock: _076095__34327 moved to the jtag_tck port net; removed 1 idle buffers: wire34389
    ECO: clock repeater net eco_clock_net_035109 from clknet_leaf_1_clk at (2011.427, 752.185) for spec_bank_b0.u_sram.u_read_gate.u_cell/CLK
    ECO: clock repeater net eco_clock_net_135110 from clknet_3_4__leaf_spec_bank_b3.bist_clk at (3033.577, 151.195) for spec_bank_b3.expected_2, pin_address[0], [1], [2], [4]
    ECO: clock repeater net eco_clock_net_235111 from delaynet_9_clk at (2961.827, 752.185) for spec_bank_b2.u_bist_gate.u_cell/CLK
    ECO: clock repeater net eco_clock_net_335112 from net34347 at (2008.897, 662.424) for spec_bank_b0 and spec_bank_a0 u_sram.read_issued
    ECO: 266 buffers at pins that miss or near a slew or load limit
    ECO: 541 cells new, resized or moved; 1033 nets touched
    ECO: 88480 signal routes removed

``repair_design`` then inserted 3 buffers and resized 1 cell; setup repair (0.1 ns margin, sizes free) found 118 endpoints under the margin, resized 18 cells and ended at +0.042 ns against the margin's target with 8 endpoints under it (``RSZ-0062``); hold repair (0.1 ns margin) inserted 249 buffers. The first detailed route of every net took 53 min 49 s (0 violations after 46 iterations); the antenna rounds found 12, 2 and 1 nets and inserted 24, 11 and 3 diodes, and after the third round's route (22 min 42 s) the router's check found no antenna violation but ended at one Metal5 short. The stage's own extracted figures at the flow's two corners::

    before   worst slack max -0.187   tns max -2.777   worst slack min -0.213
    after    worst slack max  0.056   tns max  0.000   worst slack min  0.005

with one ``A_DOUT`` load (in_bank_2 ``A_DOUT[1]``) and two fanout violations on placement buffers left in the flow's check. Utilization 53% (2,171,393 um2 of cells and macros). The stage took 1 h 59 min.

Clock report of the final layout (``make final-report``): SRAM clock lead against the mean register arrival 0.991 to 1.059 ns at the slow corner, 0.474 to 0.532 ns at the fast corner (as ``fp12``); register clock-pin slew at most 0.107 ns at the typical corner, no pin over 0.150 ns; the TDO register's clock arrives 0.109 ns after the port at the slow corner.

Whole sign-off run
------------------

``signoff run signoff/jacksnipe.toml --record`` (started 00:49, 18 min 33 s, extra rule decks left out as in ``[decks]``). The tool's own lines for the groups that did not pass::

    FAIL  antenna      1 of 2 items passed, 120 s
    OPEN  electrical   25 of 37 items passed, 616 s
    OPEN  slack        72 of 78 items passed, 621 s
    FAIL  clocks       44 of 45 items passed, 891 s
    OPEN  routing      4 of 6 items passed, 1037 s
    FAIL  lvs          9 of 10 items passed, 1048 s
    FAIL  drc          3 of 4 items passed, 1094 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL jacksnipe (not signed off): 22 passed; failed: antenna, drc, lvs, clocks, record; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Antenna, clocks, DRC and record failed only on their pending rows, which no longer had anything to cover (``nothing fails under the pending row``): the layout has no antenna violation, no clock-pin slew miss, no ``jtag_tdo`` miss and no DRC marker in the main decks. What stays open:

- slack: setup -0.083 ns in func and mbist at the slow corner, 7 of 19,493 endpoints (0.371 ns in all), in the FFT complex multiplier (``u_excision.u_fft.negate[3]`` to ``gen_complex[2].u_complex.real_sum[20]``); hold -0.003 ns at the fast corner in every mode on one endpoint, ``spec_bank_b1`` ``A_BIST_ADDR[3]``.
- electrical: slew 0.6037 ns at in_bank_1 ``A_BIST_WEN`` (limit 0.5952) at the slow corner; load 330.5 fF at ``spec_bank_b3.compare_1`` Q (limit 300) and 75.76 fF at in_bank_2 ``A_DOUT[1]`` (limit 64) at the slow corner, 68.26 fF at the typical corner.
- routing and LVS: one Metal5 short between VDD and ``net407`` (in_bank_1 ``A_BIST_BM[26]``) at (921.6, 737.1) um. The net's wire comes down from TopMetal1 to Metal5 over the SRAM and jogs upright on Metal5 for 11.8 um, across the VDD strap at y = 734.3 to 739.9 um. LVS names the same short. The router had reported it: its last antenna round's route ended at one violation (``Number of violations = 1``, ``Short 1`` on Metal5, and the stage's ``6_0_eco_drc.rpt`` names ``net:VDD net:net407``), which the stage did not read.

The figures of the run (``runs/signoff.csv``): setup slack -0.083 ns, hold slack -0.003 ns, 1,414,100 um2 of cells, 5.50 m of wire, 169.99 mW, 121,540 timed endpoints.

The flow's slack against sign-off's
-----------------------------------

The stage's extraction read the FFT path at +0.20 ns with the sign-off constraints, and sign-off at -0.083 ns: the same layout and rules files, but sign-off's slow corner takes maximum RC (the kit's spread of about 11% from nominal), and the stage's extraction is nominal. In a scratch session, the stage's extraction with ``adjust_rc`` of 1.11 on resistance and capacitance read the path at -0.063 ns. The repair's 0.1 ns setup margin therefore did not cover it, and the hold margin on ``spec_bank_b1`` ``A_BIST_ADDR[3]`` fell short by the same effect at the fast corner. Not yet changed in the stage.

The project's own checks (``make own-checks`` on the final layout)
-------------------------------------------------------------------

Run on the final layout after the sign-off run (exit 0), the project's lines::

    ok   hold_cell_area  584 cells, 9536 um2 of 1414056 um2 (0.67%), limit 10%
    ok   taps VDD        five sources on its TopMetal1 pins, 153 pin shapes
    ok   taps VSS        five sources on its TopMetal1 pins, 153 pin shapes
    RESET PASS: 2448 cycles and 36 output strobes, every output known
    workload 174.39 mW, bist 135.36 mW, ratio 0.776
    BIST POWER PASS
    ok   utilization   52.5% (cells 1414056 um2 times 1.00, macros 757337 um2, core 4135206 um2), target 52% +-1.0
    ok   outline       4592.70 x 918.54 um, aspect 5.000, target 5:1 +-0.5%
    ok   lengths   8 chains of 1087/1087/1087/1087/1087/1087/1087/1087 flops, spread 0.00% of the longest, limit 1%
    ok   lockups   2 latches, one at each change of clock
    ok   ends      no segment ends on a first synchronizer stage
    scan shift: all 8 chains passed

The floorplan check (8 items) and the chain check (6 items) passed whole. The same checks also passed on ``fp12``'s first repaired layout.

Whole sign-off run with the open items listed
---------------------------------------------

With ``signoff/pending`` rewritten to this layout's open items (slack, electrical, routing, lvs; the stale rows for antenna, clocks, DRC and the record removed), ``signoff run signoff/jacksnipe.toml`` ran whole again on the same layout (started 01:46, 21 min 43 s), comparing the figures with ``runs/signoff.csv`` from the first run::

    PASS  clocks       44 of 44 items passed, 1069 s
    OPEN  routing      4 of 6 items passed, 1197 s
    OPEN  lvs          9 of 10 items passed, 1200 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN jacksnipe (not signed off): 26 passed; open: routing, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Every failing item is on the pending list with its figure. ``runs/signoff.csv`` is the tool's record of the first run (``--record``), committed as written.

Trial: routing the shorted net again alone
------------------------------------------

In a scratch session (four threads, outside the flow), the stage's ``6_1_fill.odb`` of this run was read, only ``net407``'s wire was removed, and ``detailed_route`` was run on the whole routed layout. Unlike the base flow's ``6_final.odb``, on which the stage had met ``DRT-1010``, this database was read without that error. The router found 289 violations in its first pass over the existing wires and came down to 1 after 45 iterations, where it stayed for seven more (the violation counts: 289, 278, 279, 10, 9, ..., 2, 9, 1, 1, 1, 1, 1, 1, 1). The session was stopped after about 85 minutes, and nothing was written. It shows that a second repair round could route only its own nets on ``6_1_fill.odb``, but not yet in a time that fits a flow step.
