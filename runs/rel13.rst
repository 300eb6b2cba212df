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
