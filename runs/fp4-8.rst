Runs fp4 to fp8: scan enable, clock lead, channels and legalization
===================================================================

Run fp4: scan enable without setup repair
-----------------------------------------

Run ``fp4`` took the RTL of ``fp3`` with a flow-only constraint that removed setup repair from ``scan_mode`` and ``scan_en``, which the first clock tree trial had shown as misses into the ring and TAP domains at the core clock's speed. Placed func timing improved to -0.331 ns (TNS -2.2 ns), but capture mode failed by 21.4 ns: without timing pressure the placer's buffering strings ``scan_en`` through about sixty ``sg13g2_buf_1`` in a row to its 8,500 loads::

    18.006 ^ scan_en (in)
    18.213 ^ input2140/X (sg13g2_buf_2)
    18.547 ^ place34029/X (sg13g2_buf_1)
    ...
    29.714 ^ place33925/X (sg13g2_buf_1)

The flow constraint now removes setup only from ``scan_mode`` and from ``scan_en`` into the ring and TAP domains, so ``scan_en`` keeps its timing into the core.

The clock tree stage of ``fp4`` stopped on the lead check: with the columns spread along the strip, the SRAM branch arrived 0.745 to 0.782 ns ahead of the mean register arrival at the slow corner, under the 0.9 ns floor. ``flow/cts.tcl`` can now also delay the register tree's root. Two ``sg13g2_buf_8`` stages there gave::

    lead  slow against the mean 1.048 to 1.090 ns, against the earliest register 0.844 to 0.885 ns
    lead  fast against the mean 0.641 to 0.676 ns, against the earliest register 0.531 to 0.566 ns

Global route then overflowed, and only in the channel between ``in_bank_1`` (N1) and ``in_bank_0`` (N2) of column A::

    Metal3          520929        300224           57.63%             6 /  1 / 552
    Metal4          679081        161913           23.84%             2 /  7 / 2679
    Metal5          805131        286692           35.61%             6 /  2 / 1618
    Total          2415265        884354           36.62%            16 / 15 / 5435

All 5,435 overflows lie at x = 500 to 1,500 um and y = 700 to 900 um. The run was continued with congestion allowed, to see the later stages.

Run fp5: legalization undoes the repair
---------------------------------------

Run ``fp5`` carried the tracker's separate propagation and correction adders. Its placed func WNS was -1.428 ns in ``u_notch_0``, while the repair stage's own table had ended at 0.000 ns. Repeating the repair on the repaired database showed the cause::

    worst slack max -0.002     (after repair_timing)
    worst slack max -2.024     (after detailed_placement)

Legalization moved 535 cells by more than 20 um, the worst 126 um, from the channel above ``in_bank_1`` across that macro into the central band. The channel's rows were 97% full.

Run fp6: channel blockages
--------------------------

Partial placement blockages (50%) over every channel, and then hard blockages over the third of each channel next to the inner row, both stopped timing-driven global placement::

    [CRITICAL RSZ-2008] buffering pin _073379_/X: wire step options empty

The blockages were removed.

Run fp7: wider channels
-----------------------

Run ``fp7`` widened the channels from 45 to 60 um and carried the reworked notch section. Placement converged (7.0% overflowed tiles), and the CI checks passed on it (floorplan 8 of 8, chains 6 of 6, early sign-off). The repair reached -0.144 ns and legalization again left -1.847 ns (TNS -92.6 ns). The channel above ``in_bank_1`` fills during detailed placement, not global placement:

============================ ============
Stage                        Channel rows
============================ ============
global placement             50%
resizing                     51%
detailed placement           97%
placement repair             98%
============================ ============

Run ``fp8`` padded every cell by one site in global placement. The channel still went from 40% after global placement to 97% after detailed placement, with a largest move of 253.7 um. Tracing the cells that the legalizer moved into the channel showed where they came from: the tops of the two column A macros. After global placement 1,084 cells lay over ``in_bank_0``, 967 over ``in_bank_1`` and 1,041 over ``in_bank_2``, and at most 154 over any macro of the other columns::

    in_bank_0.u_sram.u_macro FIRM 1084
    in_bank_1.u_sram.u_macro FIRM 967
    in_bank_2.u_sram.u_macro FIRM 1041
    ola_bank_2.u_sram.u_macro FIRM 154

The front end's region was the west zone, column A's central band and its free slot, so its bounding box held all three input banks, and global placement spread the region's cells over them. The padding was dropped. Each region is now a single rectangle with no macro inside: the west zone (widened to 640 um) for the trackers, ring node, configuration registers, TAP and input stage, and column A's central band for the notch sections.
