Run rel13: release 1.3, area recovery after the post-route repair
=================================================================

Run ``rel12``'s layout missed the floorplan check's utilization by 0.09 points (53.09% against 52% plus one point), about 3,700 um2 of cells. Its repair rounds had added 893 buffers at pins (554 of them 4x buffers driving a single SRAM input from beside it) and 464 and 45 hold buffers, and nothing gave area back afterwards. Release 1.3 adds a round to the post-route repair (``doc/plan.rst``, section Post-route repair):

- a third round (flow variant ``eco3``) reads round 2's layout with round 2's extracted parasitics on every net, sizes cells down where the path keeps 0.1 ns of setup margin, sizes back any resized cell that then nears a slew or load limit or an SRAM input limit or lies on a path under 0.1 ns, and routes the touched nets.

The RTL changes of this release are assertions only (scan mode exempted), and synthesis gave the same netlist as ``rel12``: the placed database of global placement was identical byte for byte.

Trials on rel12's layouts
-------------------------

Each trial ran the round's script on a copy of ``rel12``'s databases, six threads.

========= ============================ ============================================================================
Trial     Where the recovery ran       Outcome
========= ============================ ============================================================================
rec1      round 2, after hold repair   stopped at 1,089 um2: a resize on the scan enable tree re-estimated its 0.4 pF net, whose extracted parasitics round 2 had dropped, and the recovery read -0.753 ns and ended (``RSZ-0142``)
rec2      round 3, every cell free     15,343 um2, 13,675 um2 kept after the restore; routed clean; sign-off setup -0.040 ns on one FFT endpoint, where a 1.4 ns ``sg13g2_dlygate4sd3_1`` had taken the place of an 8x buffer; 52.8%
rec3      round 3, drivers of loads    3,752 um2 kept: 11,723 cells held; withdrawn
          over 100 um held
rec4      round 3, delay cells barred, 19,064 um2, 17,262 um2 kept; routed clean; sign-off setup +0.058 ns, hold
          no buffer removed            +0.087 ns, electrical, routing and antenna pass; 52.7% (1,421,278 um2 of cells)
========= ============================ ============================================================================

``rec2``'s check after routing, then sign-off's slack check on the same layout::

    u_excision.u_fft.multiplicand_3[32]$_DFF_PN0_/D (sg13g2_sdfrbp_1)    9.8173    9.8569   -0.0396 (VIOLATED)
    fail setup/func/slow_1p08V_125C: -0.039604 ns (at least 0), u_excision.u_fft.lane_real[17]$_DFF_PN0_/Q to
      u_excision.u_fft.multiplicand_3[32]$_DFF_PN0_/D; 1 of 19522 endpoints miss, by 0.0396 ns in all

with ``wire34364/X (sg13g2_dlygate4sd3_1)`` at 1.402 ns on that path. Its electrical, routing and antenna checks passed.

``rec4`` is the round that release 1.3 keeps. Its worst setup path after routing is an SRAM read (``in_bank_0`` to ``read_data[5]``, +0.058 ns), against +0.136 ns on ``rel12``'s round-2 layout. Which resized cells lie on it was not traced.

Flow
----

Run ``rel13`` is ``make NUM_CORES=8 signoff`` in a fresh clone outside the working tree, with an empty ``build/``, started at 20:05 on commit ``13482da``. The clone was moved forward by ``git pull`` three times, each before any stage that reads the files that the pull changed: to ``0c96909`` at 20:47 and ``b0c6043`` at 21:22, while the base flow was in global and detailed routing (the repair's third round, its Makefile rules and the sign-off file paths), and to ``0f4ca00`` at 23:11, after try 1 below. The base flow's routed layout is identical to ``rel12``'s (the DEF differs only in its header).

Try 1 put a 1x buffer, in place of the 4x one, at every single SRAM input that the repair buffers. Round 1 gave 3,583 um2 less area than ``rel12``'s round 1 (WNS -0.172 ns against -0.287 ns in its check), but round 2's setup repair stopped::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 355 GRT-0703

Round 2 had run through on ``rel12``'s round-1 layout, with 4x buffers, four times (``rel12`` and the trials), so the 1x buffers were withdrawn, and ``make signoff`` was started again in the same clone at 23:11. It redid the repair from round 1, because its script had changed.

================================= =========== ===============================================
Stage                             Finished    Figures
================================= =========== ===============================================
synthesis                         20:06       75,831 cells, the netlist of ``rel12`` (only source paths differ)
placement and repair              20:24       the same as ``rel12``
clock tree                        20:28
global route and repair           21:15       no overflow, 7.26 m
detailed route                    21:50       0 violations; DEF equal to ``rel12``'s apart from the header
try 1, round 1 and its check      22:31       WNS -0.172 ns
try 1, round 2                    22:34       stopped, ``GRT-0703``
repair round 1 and its check      23:48       464 hold buffers, 2,459 cells changed, every net routed again; WNS -0.287 ns, as ``rel12``
repair round 2 and its check      00:05       23 pin buffers, 183 nets routed again; WNS +0.046 ns, hold +0.098 ns, as ``rel12``
round 3 (area recovery), check    00:28       17,262 um2 recovered, 6,905 nets routed again, 0 violations; WNS +0.039 ns, hold +0.085 ns
report and GDS                    00:36
clock report of each corner       00:38       SRAM lead 0.995 to 1.050 ns slow, 0.468 to 0.516 ns fast
================================= =========== ===============================================

The stage checks time ``scan_en`` at the core clock's speed, as the flow's constraints do, and round 3's worst path in its check ends at a scan enable pin. Sign-off holds ``scan_en`` at 0 in the functional modes.

Round 3's own lines::

    ECO: area recovery 19064 um2
    ECO: 49 cells sized back for slew or load, 304 for setup
    ECO: 0 cells sized back for slew or load, 8 for setup
    ECO: area recovery after the restore 17262 um2
    ECO: 3025 cells new, resized or moved; 6905 nets touched

Sign-off
--------

The ``signoff run`` of ``make signoff`` (00:39 to 00:55, no lock beside the clone)::

    PASS  gatesim      24 of 24 items passed, 348 s
    PASS  electrical   37 of 37 items passed, 349 s
    PASS  slack        84 of 84 items passed, 354 s
    PASS  ir           2 of 2 items passed, 852 s
    PASS  lvs          10 of 10 items passed, 872 s
    PASS  drc          3 of 3 items passed, 941 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=1.4213e+06 wire_length_um=5.5293e+06 power_mw=169.39 period_ns=6.944 setup_slack_ns=0.057566 hold_slack_ns=0.087395 ...
    SIGNOFF PASS jacksnipe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The worst setup path is an SRAM read, ``in_bank_0.u_sram.u_macro/A_DOUT[5]`` to ``in_bank_0.u_sram.read_data[5]`` (+0.058 ns, slow), and the worst hold path ends at ``ola_bank_1.u_sram.read_data[28]`` (+0.087 ns, fast).

=========================== ==================== ====================
Figure                      Release 1.2 (rel12)  Release 1.3 (rel13)
=========================== ==================== ====================
utilization                 53.09%               52.7%
cell area                   1,438,132 um2        1,421,278 um2
setup, func and mbist       +0.136 ns            +0.058 ns
hold, fast                  +0.098 ns            +0.087 ns
IR drop                     0.77%                0.77%
power at the workload       170.5 mW             169.4 mW
wire length                 5.54 m               5.53 m
cells (size check)          71,094               71,094
=========================== ==================== ====================

A whole ``signoff run signoff/jacksnipe.toml --record`` from the working tree, whose sign-off inputs equal the clone's, on the clone's layout, wrote ``runs/signoff.csv`` (SIGNOFF PASS, 29 passed; ``record`` not applicable), and ``signoff run signoff/jacksnipe.toml --release -j 4`` on the same layout ended ``SIGNOFF PASS jacksnipe: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the own testbench's mutant survivors of release 1.2 (10, 26 and 27 of all, 90, 101 and 106 of control logic).

Own checks
----------

``make signoff`` ran the project's own checks in the clone on the final layout::

    ok   hold_cell_area  1042 cells, 17015 um2 of 1421278 um2 (1.20%), limit 10%
    check_layout: all 3 items passed
    RESET PASS: 2448 cycles and 36 output strobes, every output known
    workload 173.53 mW, bist 135.51 mW, ratio 0.781
    BIST POWER PASS
    BIST FAULT PASS
    ok   utilization   52.7% (cells 1421278 um2 times 1.00, macros 757337 um2, core 4135206 um2), target 52% +-1.0
    check_floorplan: all 8 items passed
    ok   lengths   8 chains of 1088/1088/1089/1089/1089/1089/1089/1089 flops, spread 0.09% of the longest, limit 1%
    ok   lockups   2 latches, one at each change of clock
    check_chains: all 6 items passed
    scan shift: all 8 chains passed

``make signoff`` ended with exit 0 at 01:43.

Hand-off views
--------------

``make view-set`` in the clone on the final layout (00:47 to 00:51, beside the sign-off run) wrote and read back every view::

    pin order: pass, the layout follows .../flow/pins.tcl
    abstract: jacksnipe, 4592.70 x 918.54 um, 95 signal pins, 2 supply pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    timing model slow: 105 pins, 127 arc sets
    read views: pass
    netlist: 90402 instances, 99507 nets, 95 ports

and OpenSTA on the netlist, the slow SPEF and the func constraints read setup +0.058 ns, as sign-off did.

Not run
-------

The kit's extra DRC decks and density rules. The resized cells on the worst setup path were not traced.
