Integration notes
=================

Jacksnipe-AJ is delivered as a hard block for the chip top. The chip carries one unit per band (L1/E1 and L5/E5a), placed as strips between the other band's unit to the north and the acquisition engine to the south. This note covers what the chip integrator needs beyond the interface specification (``doc/interface.rst``).

Views
-----

``make views`` writes the views into ``build/jacksnipe/handoff/``: the GDS, the LEF abstract, Liberty timing views for the slow and fast corners (each written in a session of its own, so that neither carries the other corner's delays), the final netlist, the SPEF from the flow's extraction and one SDC for each mode. The scan chain definition is generated from the layout by a committed script and is part of the same set. A typical-corner timing view and a SPEF for each corner are not written yet.

Placement and supply
--------------------

Every signal pin is on the west or east short edge. Samples, ring input, TAP and scan inputs enter on the west; samples, ring output and scan outputs leave on the east. The north and south edges carry no pins.

Signals use Metal2 to TopMetal1. TopMetal2 is left to the chip. The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps across the block. The chip must tap each rail at five points along the length, at x = (2k + 1) L / 10 for k = 0 to 4, where L is the block length. The static IR drop of the block is computed with those five points as the sources.

Clocks and resets
-----------------

``clk``, ``ring_clk`` and ``jtag_tck`` are asynchronous to each other. Each reset must be held low for at least 150 ns. ``jtag_trst_n`` must be released with ``jtag_tms`` high. Reset ordering between the domains is free, because every crossing is reset as a pair.

Register ring
-------------

The two units of a receiver are chained on one ring: the host sends to the first unit, whose ring output feeds the second, whose output returns to the host. A packet for the first unit carries hop count 0 and one for the second carries 1. The host must leave at least one idle ``ring_clk`` cycle between packets.

Memory BIST through the TAP
---------------------------

The BIST run tests all fifteen SRAMs with March C- at the functional clock and stops the data path while it runs. ``clk`` must be running at 144 MHz.

1. Reset the TAP (``jtag_trst_n`` low, or five TCK cycles with TMS high).
2. Load instruction MBIST_CONTROL (0x8) and shift the 1-bit data register with 1. The run starts on Update-DR.
3. Wait for at least 2,000 ``clk`` cycles (about 14 us), or poll.
4. Load instruction MBIST_STATUS (0x9) and shift out 107 bits. Bit 0 (DONE) must be 1 and bit 1 (PASS) gives the result. A failing memory has its FAIL bit set and its first failing address in its 6-bit field.

During the run ``out_valid`` is low. When the run ends, the data path restarts as after ``rst_n`` with its configuration kept, and ``out_valid`` rises again one latency after the next accepted sample. The correlator must treat the samples around a BIST run as missing.

Scan
----

The block has eight scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``. ``scan_mode`` selects test mode and bypasses the reset synchronizers; ``scan_en`` selects shift. All three clocks run at 25 MHz from one tester source during shift. In capture, only one domain's clock may pulse in each capture cycle. Outside the tester, ``scan_mode``, ``scan_en`` and ``scan_in[7:0]`` are held low; the functional and memory-test constraints assume it.
