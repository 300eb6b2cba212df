Surviving mutants
=================

Sign-off's mutant draw of run ``fp15`` left five survivors of the design's own testbench (``build/signoff/jacksnipe/mutants/mutants.csv``)::

    9,all,survived,,rtl/product_rounding.v:28: u_excision.u_fft.u_scalar.u_rounding.real_high_carry is never reset
    25,all,survived,,rtl/complex_multiplier.v:98: u_excision.u_fft.gen_complex[3].u_complex.real_carry is never reset
    90,control,survived,,"rtl/notch_section.v:332: u_notch_0.phase[8] stuck at 0 as the condition of ': phase[8] ? w_q', ..."
    101,control,survived,,"rtl/mbist_controller.v:115: u_mbist.element[1] inverted in 'MARCH: begin', ..."
    112,control,survived,,"rtl/chirp_tracker.v:397: u_input.out_valid stuck at 1 as the condition of 'active <= enable;', ..."

Mutant 112 makes tracker 0 take a new enable in any cycle instead of at a sample boundary. With samples flowing this is hidden, because ring writes are over 40 cycles apart and a slot is six. With the input idle, a tracker that is enabled while no sample comes must go on following its start frequency ``F0``. The ``strobe`` run now does this once the stream has stopped: it disables tracker 0, writes a new ``F0`` and reads ``FREQ``, enables the tracker, writes another ``F0`` and reads ``FREQ`` again, restores the configuration and checks 64 outputs of the resumed stream against the model. With the mutant in a copy of the RTL the run fails::

    FREQ of tracker 0 reads f3c2faf9 after an enable written with the input idle, F0 is a967a05c

``signoff run --only bench,coverage,mutants`` with the extended bench: bench 17 of 17, coverage unchanged (99.6% of lines, 92.6% of branches), control mutants 18 of 20 caught (85% by the design's own bench, from 80%), all mutants 28 of 30 (90% by the own bench). The twelve runs took 3.2 s together (2.6 s before).

No port shows the other four, so they have no test.

- 9: ``real_high_carry`` loses its reset but loads ``real_carry``, which is held at 0 in reset, at every edge. The core reset is released two edges after ``rst_n`` rises, so the register holds 0 before the first edge at which its reader leaves reset.
- 25: ``real_carry`` of multiplier 3 loses its reset and holds the adder tree's carry of zero operands (0x00100000) through reset. The difference runs through the multiplier, the butterfly and the overlap-add sums for seven edges and is gone at the eighth. No memory write or excision decision uses these values before the first frame starts, at least 762 cycles after reset.
- 90: ``phase[8]`` and ``phase[9]`` of notch 0 are both set only after two valid samples in consecutive cycles. The input stage turns the second of two close strobes into a strobe error, and tracker 0 drops the first, so the notch never sees such a pair.
- 101: the inversion acts only in the settle, entry, exit and drain states, which last 8 and 12 cycles. Both counts are even, so ``element`` is 0 again on entering the March and idle states, and it is read only in the March state.

The arguments for 90 and 101 were also checked with small formal models of the input stage, trackers and notch, and of both controllers, outside the project. Mutants 26 and 106 are caught only by the BIST fault testbench, which does not count at a release. A faulty memory model in the design's own testbench would catch them, and was not written.

Release 1.2
-----------

The release run on release 1.2's layout (``signoff run --release`` at commit ``30f71d4``) counts the design's own testbench alone and leaves six survivors, the same six kinds as above: 10 and 26 (the two registers of the FFT arithmetic without reset), 90 (``u_notch_0.phase[8]``), 101 (``u_mbist.element[1]``), and 27 and 106, which invert a BIST activity flag (``ola_bank_2.active`` at its clock gate, ``in_bank_1.gen_relay.active_relay``) and are caught only by the BIST fault testbench. That is 27 of 30 caught, and 17 of 20 in control logic, and 28 and 18 with the BIST fault testbench in the whole run. The first draw on the new crossing RTL, before the reset sweeps were in the bench, also left mutant 24, the scan select of the core-side far-reset synchronizer of the BIST crossing inverted, which hands the TAP's reset to the core's side straight from its net. The ``reset_all`` run's sweep of ``jtag_trst_n`` over a BIST start catches it ("BIST did not start though jtag_trst_n fell after clk edge 3").

Release 1.3
-----------

The release run on release 1.3's layout (``signoff run --release``, run ``rel13``) draws the same mutants and leaves the same six survivors: 10, 26 and 27 of all, and 90, 101 and 106 of control logic. The scan-mode reset run added to the passthrough run catches none of them.
