Design review
=============

The plan was reviewed against the statement of work before design work began, by working concrete cases through it. A second review of the plan added three cases (R2-1 to R2-3), and the review of revision 2 (``doc/plan.rst``, section Revision 2) six more (E-1 to E-6). Each row gives the failing case, its severity, the fix now in the specification and the test or run that covers it. Every cover has a passing test or run. The runs are described under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - A reset of one domain alone, after a completed ring write, makes the core see a new request toggle and repeat the write. A reset of the ring or TAP side after an odd number of transfers starts a phantom access or aborts BIST.
     - serious
     - Each crossing is reset as a pair by either domain's reset, synchronized into the other. A request made while the far side is in reset completes as not executed. Every reset lasts at least 150 ns.
     - bench runs ``reset_core``, ``reset_ring``, ``reset_tap`` (each reset alone, swept across a ring or TAP transfer, after odd and even transfer counts) and ``reset_all``
   * - DR-2
     - A BIST start from the TAP changes ``A_BIST_EN`` during functional accesses, and March backgrounds reach the output of the frame in flight.
     - serious
     - A start holds the data path with every functional ``A_MEN`` low; ``A_BIST_EN`` changes only with two idle cycles on each side; the data path restarts as after ``rst_n`` when BIST is done.
     - bench run ``mbist`` (BIST started in mid-traffic, ``out_valid`` low until the restart latency, output then matches the model); assertion in ``mbist_collar`` on ``A_MEN`` near an ``A_BIST_EN`` edge
   * - DR-3
     - After ``rst_n`` the first inverse frame adds an unwritten overlap-add tail and a stale input bank into the first 128 outputs, which differ from run to run.
     - serious
     - An empty flag for every input and overlap-add bank, set by reset and at the end of BIST and cleared by the first complete write, makes reads return zero. ``out_valid`` first rises one latency after the first accepted sample.
     - bench reset runs check the first outputs after reset against the model; gate simulation of every bench run on the synthesized and final netlists from random and all-ones starts (sign-off ``gatesim``, run ``rel13``)
   * - DR-4
     - A packet with hop count 0 is executed by its target and again by every node after it; after a ring reset released mid-packet the node reads a data byte as a header.
     - serious
     - Every node decrements the count and executes only on a received 0. Packets are framed by ``ring_in_valid`` with a gap, and a node leaving reset discards bytes until the valid has been low.
     - bench run ``ring`` with a second ring node in the testbench, accesses addressed to each node, ``ring_rst_n`` released mid-packet
   * - DR-5
     - BIST on all fifteen memories at once draws about 97 mW in the SRAMs, above the full-load power that the grid is sized for.
     - serious
     - March C- runs in three groups of five memories, spread along the strip.
     - ``scripts/bist_power.sh`` (``make bist-power``): 88.7 mW in BIST against 142.4 mW in the workload on the placed netlist of run ``fin1`` (``runs/bist_power.rst``); on the final netlist by ``make signoff``
   * - DR-6
     - The west zone (400 by 756 um) cannot hold the front end (about 330,000 um2 of cells).
     - serious
     - The west zone widens to 640 um for the trackers, ring node, configuration registers, TAP and input stage, and the notch sections take column A's central band.
     - placement picture and global route of run ``fp9`` (4.6% of tiles overflowed in global placement, no overflow at global route; ``runs/fp9.rst``)
   * - DR-7
     - The FFT engine was under-budgeted, and the last forward stage has no multiplier free for the bin power.
     - serious
     - A separate power pass sums the power, and the first inverse stage, which has unity twiddles, forms each bin's power again and zeroes it. The schedule holds for an engine depth up to 20.
     - per-unit cell count of the first synthesis in ``doc/plan.rst``; assertion in ``frame_sequencer`` that both transforms and the power pass end within 768 cycles of frame start; bench run ``excision``
   * - DR-8
     - With a 0.5 ns SRAM clock lead, input hold at the SRAMs fails at both corners on about 2,400 pins, costing over half the hold-buffer budget.
     - serious
     - The SRAM clock pins lead the registers by 0.9 to 1.3 ns at the slow corner and at least 0.45 ns at the fast corner.
     - ``flow/cts.tcl`` stops the flow if the lead leaves its window; run ``fp9``: 1.00 to 1.04 ns at the slow corner and 0.47 to 0.50 ns at the fast corner against the mean register arrival, 372 hold buffers (``make final-report``, ``runs/fp9.rst``)
   * - DR-9
     - A correction written over the propagated state 18 cycles after the dump drops three propagation steps, so the tracker cannot stay locked.
     - serious
     - The correction is added as an increment in a fixed cycle of the slot of sample ``d + 3``, never in the propagation cycle, and the gains absorb the delay.
     - assertion in ``chirp_tracker`` (dump to correction at most 18 cycles); bench run ``workload`` with a fast chirp tracked bit-exactly against the model
   * - DR-10
     - A multi-byte value written through the 8-bit ring passes through half-written values.
     - minor
     - Shadow registers, committed whole at the dump or frame start.
     - bench run ``ring`` (threshold and gains changed in mid-frame)
   * - DR-11
     - A strobe that stops or comes early mixes a partial frame with new samples.
     - minor
     - A missing or early strobe sets ``STATUS.STROBE_ERROR`` and restarts the data path as after reset.
     - bench run ``strobe``
   * - DR-12
     - In capture mode the held crossing buses are timed as synchronous paths between trees of different insertion delay.
     - minor
     - Each capture cycle pulses one domain, so paths between domains are false in capture, with that reason beside the exception.
     - ``constraints`` capture SDC; sign-off ``exceptions``
   * - DR-13
     - The TAP's falling-edge flops swallow a shift cycle behind a rising-edge flop in a chain.
     - minor
     - They head their chain segment, and the chain definition counts them.
     - scan shift simulation through all eight chains of the final netlist (``make scan-shift``, run ``rel13``)
   * - DR-14
     - ``jtag_tdo`` at 18 ns leaves 0.8 ns after the falling edge.
     - minor
     - The falling-edge register drives the pin with nothing between.
     - sign-off timing of ``jtag_tdo`` in every mode
   * - DR-15
     - The platform's 40 um macro halo fills the 45 um channels (widened to 60 um since).
     - minor
     - The floorplan script sets its own halo.
     - floorplan check script
   * - DR-16
     - TopMetal1 over a macro has about 239 usable tracks, not 344.
     - minor
     - None in the plan; judged at global route.
     - global route of run ``fp9``: no overflow on any layer
   * - DR-17
     - ``A_DOUT`` is timed from ``A_CLK`` only, so the BIST read path goes untimed if ``A_CLK`` stops.
     - minor
     - Both clock pins of every macro run from ``clk`` in every mode.
     - ``sram_64x64``; sign-off ``constrained`` in the mbist mode
   * - DR-18
     - The SRAM ``VDD!`` and ``VDDARRAY!`` pins lie in separate bands.
     - minor
     - A Metal5 strap of each rail over each band of every macro row.
     - power grid script; sign-off ``grid``
   * - DR-19
     - The power was estimated at 80 mW against about 90 mW.
     - minor
     - At least 24 um of Metal5 per rail.
     - sign-off ``ir`` with the five taps per rail as sources, run ``rel13``: 0.77% at 1.25 times the workload's power
   * - DR-20
     - The ring has no backpressure, and the crossing round trip is about four ring cycles.
     - minor
     - A fixed forwarding delay of eight ring cycles covers it, and the minimum spacing of accesses is stated.
     - bench run ``ring`` with back-to-back packets
   * - R2-1
     - A dump or frame start between the two byte writes of a 16-bit gain or threshold commits a value made of one new and one old byte.
     - serious
     - Writing the most significant byte copies the shadow to a pending register, and only the pending value is committed.
     - bench run ``ring`` (two-byte change in mid-frame takes effect whole)
   * - R2-2
     - A release synchronizer on ``jtag_trst_n`` makes the TAP ignore its first two TCK edges, so a TMS sequence that starts on the first edge ends in the wrong state.
     - serious
     - The TAP controller and instruction register are reset directly by ``jtag_trst_n``; TMS is high at release.
     - bench run ``reset_tap`` (IDCODE read starting on the first TCK edge after release)
   * - R2-3
     - A ring reset just before the core executes a write clears the held address and data bit by bit while the core samples them, so a wrong register gets a wrong value.
     - serious
     - Each side of a crossing takes the other domain's reset through a stage that the far reset clears at once and a two-stage synchronizer on its own clock, so the reset clears that side's toggle registers right after one of its clock edges and never cuts a strobe or an answer short. The source takes the acknowledge one cycle behind that synchronizer, so an acknowledge cleared by the far reset is never taken for an answer. The core's side leaves reset only after it has seen the ring or TAP side clear its own registers, so a slow or stopped ``ring_clk`` or ``jtag_tck`` never hands over a request toggle from before the reset. The held command, address and data have no reset, and the core delays the synchronized request two cycles more than the synchronized ring reset. The BIST collars keep their results through ``rst_n``, and the TAP captures them only while its synchronized done flag is set and the crossing has been ready for two cycles.
     - bench runs ``reset_ring``, ``reset_tap``, ``reset_core`` and ``reset_all``, whose sweeps place each reset across the strobe cycle of a ring write and of a BIST start, the placement of a ring read's answer and a capture of MBIST_STATUS (the register holds the old or the new value and no other register changes, the run goes on or is cancelled, the read is executed with its value or not executed with data 0, the status is the previous results or 0); assertions in ``rtl/toggle_crossing.v`` and ``rtl/jtag_tap.v`` that each strobe, answer and captured status word changes only at an edge of the clock that takes it
   * - E-1
     - A clip flag taken from the transforms never sets for a strong jammer with excision off: the window and the division by four in every forward stage keep forward values off the clamps, and an inverse clamp needs zeroed bins.
     - serious
     - The flag is taken at the input, from an accepted sample at -2048 or +2047 on ``in_i`` or ``in_q``.
     - revision 2's bench run ``passthrough`` (full scale on I and on Q at each polarity sets the bit, one step inside does not); model tests of ``InputClippedTest``
   * - E-2
     - A transform flag sampled with the frame's excision count misses clamps in the later inverse stages.
     - serious
     - Moot with E-1. The specification gives the clock edge from which a read sees the bit.
     - revision 2's bench run ``ring`` (a read at edge 5 after a full-scale sample sees the bit, one at edge 4 does not; a clear at edge 4 leaves it set, at edge 5 clears it)
   * - E-3
     - The engine computes on stale data in drain steps and after a hold, so an unqualified clamp flag sets with no overflow.
     - serious
     - Moot with E-1. Only samples that the data path accepts count.
     - revision 2's bench runs ``mbist`` (full-scale samples during a BIST run) and ``strobe`` (full scale on the earlier of two adjacent strobes) leave the bit unchanged
   * - E-4
     - A sticky bit and a per-frame count read by separate accesses cannot be paired.
     - minor
     - Moot with E-1. The bit is a sticky summary for gain control, as the interface specification says.
     - none needed beyond the specification
   * - E-5
     - A flag in column D driving the configuration registers in the west zone needs a net of over 3,000 um (about 520 fF against 300 fF), with no repair planned.
     - serious
     - The input flag keeps every new net in the west zone, and the post-route repair covers the layout.
     - sign-off electrical and slack of revision 2 at the slow and fast corners (run ``rel13``)
   * - E-6
     - The version change alters IDCODE bits 28 and 29, and synthesis folded both constants into the capture logic.
     - minor
     - Synthesis of revision 2's sources builds both cones.
     - gate simulation of every bench run on revision 2's final netlist reads 0x25A17001 (run ``rel13``)
