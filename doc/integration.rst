Integration notes
=================

Jacksnipe-AJ is delivered as a hard block for the chip top. The chip carries one unit per band (L1/E1 and L5/E5a), placed as strips between the other band's unit to the north and the acquisition engine to the south. This note gives what the chip team needs beyond the interface specification (``doc/interface.rst``). The test engineer's procedures for the TAP and memory BIST are in the BIST and TAP usage note (``doc/bist_tap.rst``).

Views
-----

``make views`` writes the hand-off views of the final layout into ``build/jacksnipe/handoff/``. They are built from the layout, never committed.

Release 1.3 keeps the outline, the pins and their order, and the supply straps and taps of releases 1.0 to 1.2, so a chip floorplanned with any of them takes it without change. Against release 1.2 its chain definition is the same, and its netlist, SPEF and timing models are new, because the area recovery sized cells down and legalization moved some of them (3,025 cells changed in run ``rel13``). Against release 1.1 its placement and chain definition are new as well, because release 1.2's layout was built again from the sources. It reads 0x25A17001 in IDCODE and has ``STATUS.INPUT_CLIPPED``, as releases 1.1 and 1.2 do.

=========================== =====================================================================
File                        Contents
=========================== =====================================================================
``jacksnipe.gds``           layout, with the SRAM and standard-cell layouts merged in
``jacksnipe.lef``           abstract: outline, pins, and every used layer up to TopMetal1 blocked
``jacksnipe_slow.lib``      timing model at 1.08 V, 125 C
``jacksnipe_fast.lib``      timing model at 1.32 V, -40 C (cells) and -55 C (SRAM)
``jacksnipe_typ.lib``       timing model at 1.20 V, 25 C
``jacksnipe_CORNER.spef``   parasitics of each corner
``jacksnipe.v``             final netlist, with the antenna diodes and without fill
``jacksnipe_MODE.sdc``      constraints of ``func``, ``shift``, ``capture`` and ``mbist``
``jacksnipe_chains.tsv``    scan chain definition, position 0 next to ``scan_in``
``jacksnipe_pins.tsv``      pin order: edge, layer, centre and order of every signal port
=========================== =====================================================================

The views step also reads each view back with the tool that consumes it. OpenROAD reads the abstract and the three timing models (``scripts/read_views.tcl``), and OpenSTA links the netlist against the kit's slow Liberty and times it with the slow SPEF and the functional SDC (``scripts/read_netlist.tcl``). The step fails on a missing pin, a model without arcs or any SPEF name that the netlist lacks.

Timing models and parasitics
----------------------------

Each timing model describes the functional mode. It is written in an OpenROAD session that loads only its own corner, because with several corners loaded the fast model takes the slow clock-to-output delays and hides hold misses at the top. The arcs are referred to the clock ports with propagated clocks, so they contain the block's own clock insertion delay. No port drive, port load or on-chip variation derate is in them, which leaves these to the chip's analysis. In the functional model, ``scan_mode``, ``scan_en`` and ``scan_in`` are held low, so the scan ports carry no arcs.

The models serve the chip's floorplanning and functional timing. Sign-off of the chip in any mode, and every test mode, must be timed flat on ``jacksnipe.v`` with the SPEF of the corner and the mode's SDC. Each SPEF is one extraction with the kit's rules (Via3 at 20 ohms, which the kit's technology LEF leaves out), with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and nominal at the typical one.

The SDCs are the block's sign-off constraints with the port budgets resolved. Each budget is an input or output delay against the mean clock arrival at the registers of that clock, written as a ``-reference_pin`` on the register nearest the mean. A chip that times the block flat must keep the block's clock definitions on ``clk``, ``ring_clk`` and ``jtag_tck`` and its own uncertainty, and replace the budgets with its own paths.

Pin order
---------

Every signal pin is a Metal3 pin of 0.96 by 0.24 um on the west or east short edge, on a 3.36 um pitch, in groups separated by 16.8 um and centred on the edge. Samples, ring input, TAP and scan inputs are on the west edge, and samples, ring output and scan outputs on the east edge. The north and south edges carry no pins.

======== ============================================================================================
Edge     Groups, from north to south
======== ============================================================================================
west     ``jtag_*`` | ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data`` | ``clk``, ``rst_n`` | ``in_valid``, ``in_i``, ``in_q`` | ``scan_mode``, ``scan_en``, ``scan_in``
east     ``ring_out_valid``, ``ring_out_data`` | ``out_valid``, ``out_i``, ``out_q`` | ``scan_out``
======== ============================================================================================

``jacksnipe_pins.tsv`` gives each pin's position in the layout. It is generated by ``scripts/pin_order.tcl``, which fails unless the order on each edge is exactly the one that the pin placement script (``flow/pins.tcl``) gives.

Supply
------

The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps across the block's width. Signals use Metal2 to TopMetal1, and TopMetal2 is left to the chip. The chip must tap each rail at five points along the length, at x = (2k + 1) L / 10 for k = 0 to 4, where L is the block length (4,592.70 um), from TopMetal2 down to the nearest TopMetal1 strap of that rail.

The block's static IR drop, with those five taps as ideal sources and 1.25 times the full-load workload's power, is 0.77% of the supply (9.2 mV) in run ``rel13``. The chip's grid, from its bumps to the five taps, therefore has 1.23% of the supply (14.8 mV) left of the 2% that the specification allows per rail.

Clocks and resets
-----------------

``clk``, ``ring_clk`` and ``jtag_tck`` are asynchronous to each other. The block has no clock output, and every clock pin drives the block's own tree.

=============== ============= ===================================================================
Reset           Minimum low   Domain and release
=============== ============= ===================================================================
``rst_n``       150 ns        core, released through a two-stage synchronizer on ``clk``
``ring_rst_n``  150 ns        ring node, released through a two-stage synchronizer on ``ring_clk``
``jtag_trst_n`` 150 ns        TAP, released directly; ``jtag_tms`` must be high at release
=============== ============= ===================================================================

One minimum serves all three resets at any frequency of ``ring_clk`` and ``jtag_tck``, and ``ring_clk`` and ``jtag_tck`` may be stopped while ``rst_n`` is low. Reset ordering between the domains is free, because every crossing is reset as a pair (``doc/plan.rst``, section Domain crossings).

Port budgets
------------

======================================= ============== ==================== ========================================
Ports                                   Clock          Budget               Neighbour
======================================= ============== ==================== ========================================
``in_valid``, ``in_i``, ``in_q``        ``clk``        2.8 ns input delay   decimation filter, abutting
``out_valid``, ``out_i``, ``out_q``     ``clk``        3.5 ns output delay  correlator sample bus, across a channel
``ring_in_*``                           ``ring_clk``   22 ns input delay    register ring
``ring_out_*``                          ``ring_clk``   22 ns output delay   register ring
``jtag_tms``, ``jtag_tdi``              ``jtag_tck``   18 ns input delay    tester or chip TAP controller
``jtag_tdo``                            ``jtag_tck``   18 ns output delay   tester or chip TAP controller
``scan_*``                              test clock     18 ns of 40 ns       tester
======================================= ============== ==================== ========================================

Each budget is measured from the mean arrival of its clock at the block's registers, not from the clock pin. In run ``rel13`` at the slow corner that arrival is 3.57 ns after the ``clk`` pin, 1.00 ns after ``ring_clk`` and 1.07 ns after ``jtag_tck`` (sign-off's clock figures). The neighbour's path must fit in the rest of the period. The resets are bounded by one period of their own clock (``set_max_delay``) and have no hold requirement.

Scan
----

The block has eight scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``, of 1,087 flops each, with two lockup latches in chain 0, where it passes from the ring domain to the TAP domain and from the TAP domain to the core. ``scan_mode`` selects test mode and bypasses the reset synchronizers, and ``scan_en`` selects shift. All three clocks run at 25 MHz from one tester source during shift. In capture, only one domain's clock may pulse in each capture cycle, because paths between domains are not timed in capture. The chain definition file lists every element of each chain in shift order with its clock domain and active edge, and marks the lockup latches, which hold no bit.

Outside the tester ``scan_mode``, ``scan_en`` and ``scan_in[7:0]`` must be held low. The functional and memory-test constraints and the timing models assume it.

Assumptions about the neighbours
--------------------------------

- The decimation filter delivers one sample with ``in_valid`` high for one ``clk`` cycle in every six, with no backpressure, from registers within the 2.8 ns budget.
- The correlator takes ``out_*`` on the ``clk`` edge after ``out_valid``, within the 3.5 ns budget, and treats the samples around a reset, a strobe error or a BIST run as missing.
- The ring host leaves at least one idle ``ring_clk`` cycle between packets and sends at most one access every six ``ring_clk`` cycles to a node.
- The chip taps both rails at the five points above and routes nothing of its own below TopMetal2 over the block.
- The chip replaces the IDCODE manufacturer field (bits 11 to 1), which reads 0, with its own when it builds its TAP chain.
- The three clocks are free-running and glitch-free while their resets are high.
