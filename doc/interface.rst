Jacksnipe-AJ interface
======================

This is the unit as seen from its ports: the sample buses, the register ring, the test access port and the scan ports. It is complete enough to verify the unit from outside. The arithmetic behind the registers is in the specification (``doc/plan.rst``).

Ports
-----

=================== ===== ====== ========== ===========================================
Port                Dir   Width  Clock      Description
=================== ===== ====== ========== ===========================================
clk                 in    1                 core clock, 144 MHz
rst_n               in    1      async      core reset, active low
in_valid            in    1      clk        sample strobe, exactly one cycle in six
in_i, in_q          in    12     clk        input sample, two's complement
out_valid           out   1      clk        output strobe, one cycle in six
out_i, out_q        out   12     clk        output sample, two's complement
ring_clk            in    1                 register ring clock, up to 20 MHz
ring_rst_n          in    1      async      ring node reset, active low
ring_in_valid       in    1      ring_clk   high for each byte of a packet
ring_in_data        in    8      ring_clk   packet byte
ring_out_valid      out   1      ring_clk   high for each forwarded byte
ring_out_data       out   8      ring_clk   forwarded byte
jtag_tck            in    1                 test clock, up to 25 MHz
jtag_trst_n         in    1      async      TAP reset, active low
jtag_tms            in    1      jtag_tck   test mode select, sampled on the rising edge
jtag_tdi            in    1      jtag_tck   test data in, sampled on the rising edge
jtag_tdo            out   1      jtag_tck   test data out, changes on the falling edge
scan_mode           in    1      static     scan mode, 0 in normal operation
scan_en             in    1      test clock scan shift enable
scan_in             in    8      test clock scan chain inputs
scan_out            out   8      test clock scan chain outputs
=================== ===== ====== ========== ===========================================

The sample and ring inputs are sampled by a register at the pin, and every output is driven by a register at the pin, with nothing between. The exceptions are ``jtag_tms`` and ``jtag_tdi``, which act at the next ``jtag_tck`` edge as IEEE 1149.1 requires, and the static or asynchronous inputs (``scan_mode``, ``scan_en`` and the resets).

A sample strobe is accepted from the third ``clk`` cycle after ``rst_n`` rises. A ring packet is accepted if its first byte comes in the fourth ``ring_clk`` cycle after ``ring_rst_n`` rises or later, with ``ring_in_valid`` low in the cycle before. A packet that starts earlier is dropped whole.

Sample interface
----------------

``in_valid`` must be high for exactly one ``clk`` cycle in every six. ``in_i`` and ``in_q`` are taken in that cycle. The first strobe after reset may come in any cycle. If a strobe comes earlier than six cycles after the one before, or none has come seven cycles after it, the unit sets ``STATUS.STROBE_ERROR`` and restarts its data path as after ``rst_n``, keeping its configuration. An early strobe is taken as the first sample of the new stream. After a missing strobe the next strobe is the first sample of the new stream. An input that stops gives one error, not one for every later slot. In scan mode (``scan_mode`` = 1, ``scan_en`` = 0) the resets come straight from their ports and act at once in every domain, so the reset timing of the crossings given below and in the BIST and TAP usage note holds outside scan mode. With the resets high the unit runs as in normal operation.

``out_valid`` is high for one cycle in six, exactly one latency after the ``in_valid`` of the same sample. ``out_i`` and ``out_q`` change only in the cycle in which ``out_valid`` is high and hold their value until the next strobe. ``rst_n`` clears them to 0. After ``rst_n``, a strobe error or the end of BIST, ``out_valid`` stays low until one latency after the first sample accepted after the restart, and the samples that come out match the reference model run from a fresh start on the samples accepted since the restart. A BIST run and a strobe error clear the status values as ``rst_n`` does, so FREQ follows F0, and AMP, EXCISED, W_I_1 and W_Q_1 read 0 until the data path updates them (FREQ and the coefficients at the next accepted sample, AMP at the next correction and EXCISED at the end of the next frame).

The latency is constant: 2,249 + ``TRACKERS`` cycles, which is 2,251 cycles as built.

Register ring
-------------

The ring carries packets of five bytes, one byte per ``ring_clk`` cycle, with ``ring_in_valid`` high for the whole packet and low for at least one cycle between packets.

===== ========== ==========================================================================
Byte  Name       Contents
===== ========== ==========================================================================
0     HOPS       hop count; the node executes the packet when it receives 0
1     COMMAND    bit 0: 1 write, 0 read; bits 7 to 1: 0
2     ADDRESS    register address
3     DATA       write data; for a read, filled in by the executing node
4     STATUS     bit 0: 1 when the access was executed; bits 7 to 1: 0; filled in by the
                 executing node
===== ========== ==========================================================================

Every node forwards every byte of a packet eight ``ring_clk`` cycles after it receives it, with HOPS decremented by one (wrapping from 0 to 255). A byte that a node samples at rising ``ring_clk`` edge n is driven on ``ring_out_data`` for the next node to sample at edge n + 8. A node executes the access only when the HOPS byte that it receives is 0; the count then wraps and never reaches 0 again on the ring. The executing node replaces DATA with the read data for a read (it forwards DATA unchanged for a write) and replaces STATUS with its own status. Other nodes forward DATA and STATUS unchanged. A packet of any other length is forwarded, with its first byte decremented, and is not executed.

The access is launched into the core clock domain at the sixth rising ``ring_clk`` edge after the one that samples HOPS, once the packet is known to have five bytes. Counting the launch edge as edge 0, the result is placed into DATA at edge 4, within the forwarding delay. COMMAND bits 7 to 1 are ignored. Packets addressed to the same node may follow each other with a gap of one cycle, so the minimum spacing between the starts of two accesses is six ``ring_clk`` cycles.

A write executed on a read-only or unmapped address changes nothing, and a read of an unmapped address returns 0. Both are reported as executed. An access that is not executed is reported with STATUS bit 0 at 0, and a read then returns 0 in DATA.

An access launched at the fourth rising ``ring_clk`` edge after the core's reset synchronizer releases (two ``clk`` edges after ``rst_n`` rises) or later is executed, and an earlier one is not. If the ring's synchronizer resolves late, the first executed access is the one launched at the fifth edge. The ring sees a core reset right after the second rising ``ring_clk`` edge after ``rst_n`` falls, or the third if its synchronizer resolves late. Counting the launch edge as edge 0, an access during which ``rst_n`` falls is reported as follows:

======================= ================================================
``rst_n`` falls         Report
======================= ================================================
before edge 1           not executed, read data 0
between edges 1 and 2   either
after edge 2            executed, with the value read before the reset
======================= ================================================

A write reported as executed took effect before the reset, which then cleared the register.

While ``ring_rst_n`` is low, ``ring_out_valid`` is low and incoming bytes are dropped. After release, the node discards bytes until ``ring_in_valid`` has been low for at least one cycle, so a packet cut by the reset is never misread. An access whose packet the reset cuts is executed whole or not at all, and no other register changes.

Register map
------------

Registers are 8 bits wide. A value wider than a byte is written least significant byte first. Its bytes go to a shadow register, and writing its most significant byte copies the whole shadow to a pending register. The pending value is used from the point the table gives (the commit), so a value that was written half never takes effect. Reading a byte of a writable register returns its shadow byte.

A read-only status value wider than a byte is read least significant byte first. Reading its least significant byte copies the whole value to a read snapshot, and its other bytes are read from that snapshot.

A ring read takes its value at the fifth rising ``clk`` edge after the ``ring_clk`` edge that launches the access, and a ring write takes effect at the sixth. Counting the rising ``clk`` edge that samples the ``in_valid`` of a dump's last sample as edge 0, tracker t commits its gains and shifts at edge 8 + t, so a write that takes effect at edge 7 + t or earlier is used at that dump and a later one at the next.

Unit registers
~~~~~~~~~~~~~~

======== ================ ====== ======== ========================================================
Address  Name             Access Reset    Description
======== ================ ====== ======== ========================================================
0x00     IDENT            R      0xA5     unit identifier
0x01     TRACKER_COUNT    R      TRACKERS  number of trackers built
0x02     CONTROL          RW     0x00     bit 0: notch 0 enable; bit 1: notch 1 enable; bit 2: excision enable (committed at frame start)
0x03     TRACKER_ENABLE   RW     0x00     bit t: tracker t enable
0x04     STATUS           R/W1C  0x00     bit 0: STROBE_ERROR (write 1 to clear); bit 1: OUTPUT_ACTIVE, set by the first ``out_valid`` and cleared by a restart; bit 2: BIST_ACTIVE, set while a BIST run holds the data path; bit 3: INPUT_CLIPPED (revision 2, write 1 to clear; 0 in revision 1)
0x06     THRESHOLD_0      RW     0x00     TAU bits 7 to 0
0x07     THRESHOLD_1      RW     0x00     TAU bits 15 to 8; commits TAU at the next frame start
0x08     EXCISED_0        R      0x00     zeroed bins in the last frame, bits 7 to 0 (snapshot)
0x09     EXCISED_1        R      0x00     bit 0: zeroed bins bit 8
======== ================ ====== ======== ========================================================

Enables in CONTROL and TRACKER_ENABLE take effect at the next sample that the data path accepts, except the excision enable. Unused bits of every register read 0.

INPUT_CLIPPED (revision 2) reports that the decimation filter has driven the unit's input to full scale, which no stage of the unit can undo, so the receiver's gain control can back off. It is a sticky summary, not a count. It is set by every sample that the data path accepts with ``in_i`` or ``in_q`` at -2048 (0x800) or +2047 (0x7FF). Samples that the data path does not accept leave it as it was: those that meet a BIST run, and a sample that meets the restart after a strobe error (the earlier of two strobes in adjacent cycles). No enable of the data path affects it. It is cleared by a write of 1 to STATUS bit 3 and by ``rst_n``, and neither ``ring_rst_n``, ``jtag_trst_n``, a strobe error nor the end of BIST clears it.

Counting the rising ``clk`` edge that samples a sample's ``in_valid`` as edge 0, the sample sets INPUT_CLIPPED at edge 4. A read whose value is taken at edge 5 or later sees the bit, and a read taken at edge 4 or earlier does not. A write of 1 to bit 3 that takes effect at a full-scale sample's edge 4 leaves the bit set, and one that takes effect at edge 5 clears it.

Notch registers
~~~~~~~~~~~~~~~

Section ``n`` (0 or 1) starts at ``0x10 + 0x08 * n``.

======= ========== ====== ====== ===========================================================
Offset  Name       Access Reset  Description
======= ========== ====== ====== ===========================================================
0x0     SHIFTS     RW     0x00   bits 2 to 0: pole shift k; bits 7 to 3: step shift m
0x1     W0_I_0     RW     0x00   start coefficient, in-phase, bits 7 to 0
0x2     W0_I_1     RW     0x00   bits 15 to 8
0x3     W0_Q_0     RW     0x00   start coefficient, quadrature, bits 7 to 0
0x4     W0_Q_1     RW     0x00   bits 15 to 8
0x5     W_I_1      R      0x00   current coefficient, in-phase, bits 15 to 8
0x6     W_Q_1      R      0x00   current coefficient, quadrature, bits 15 to 8
======= ========== ====== ====== ===========================================================

SHIFTS and the start coefficient are used from the next sample that the data path accepts while the section is disabled, and are loaded when it is enabled and when the data path restarts.

Tracker registers
~~~~~~~~~~~~~~~~~

Tracker ``t`` (0 to ``TRACKERS - 1``) starts at ``0x40 + 0x20 * t``. Addresses of trackers that are not built are unmapped.

======= ============ ====== ====== =======================================================
Offset  Name         Access Reset  Description
======= ============ ====== ====== =======================================================
0x00    F0_0 to F0_3 RW     0x00   start frequency, 4 bytes; taken when the tracker is enabled
0x04    R0_0 to R0_3 RW     0x00   start chirp, 4 bytes; taken when the tracker is enabled
0x08    KP_0, KP_1   RW     0x00   phase gain, committed at the next dump
0x0A    SP           RW     0x00   phase shift, bits 4 to 0, committed with KP
0x0B    KF_0, KF_1   RW     0x00   frequency gain, committed at the next dump
0x0D    SF           RW     0x00   frequency shift, committed with KF
0x0E    KR_0, KR_1   RW     0x00   chirp gain, committed at the next dump
0x10    SR           RW     0x00   chirp shift, committed with KR
0x11    KA_0, KA_1   RW     0x00   amplitude gain, committed at the next dump
0x13    SA           RW     0x00   amplitude shift, committed with KA
0x14    AMP_0, AMP_1 R      0x00   current amplitude (snapshot on AMP_0)
0x16    FREQ_0 to    R      0x00   current frequency (snapshot on FREQ_0)
        FREQ_3
======= ============ ====== ====== =======================================================

A shift register (SP, SF, SR, SA) is a single byte. Writing it updates the shift's pending value, which is committed with its gain. Gains and shifts are committed at the dump after the pending value was written, and the correction computed from that dump already uses them. While the tracker is disabled the pending values are committed at every ``clk`` cycle. A tracker that is disabled, or that has had no sample since its enable, reads F0 in FREQ.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

=================================================== =====================================================
Requests that meet                                  Outcome
=================================================== =====================================================
Ring write and a dump or frame start in one cycle   The commit uses the pending value from before the write. The write is used at the next commit.
Ring read of a status value and its update          The snapshot holds the value either before or after the update; the order is free.
Ring write of STATUS and a new strobe error         The error stays set.
Clear of INPUT_CLIPPED and a new clip in one cycle  The bit stays set (revision 2).
Ring access and a BIST run                          Registers stay accessible, and status values read as after a restart (Sample interface).
BIST start while samples flow                       The data path stops and restarts after BIST as after ``rst_n``; ``out_valid`` stays low until one latency after the first sample accepted after the restart.
Tracker enable and a dump in one cycle              The tracker restarts from its start values; no correction is applied.
=================================================== =====================================================

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine. The instruction register is 4 bits wide and captures ``0001``. Test-Logic-Reset selects IDCODE.

=============== ====== ============= ===========================================================
Instruction     Code   DR length     Description
=============== ====== ============= ===========================================================
IDCODE          0x1    32            0x15A17001 (revision 1), 0x25A17001 (revision 2)
MBIST_CONTROL   0x8    1             update with 1 starts BIST when none is running
MBIST_STATUS    0x9    107           BIST results, captured in Capture-DR
BYPASS          0xF    1             all other codes select BYPASS too
=============== ====== ============= ===========================================================

The IDCODE manufacturer field (bits 11 to 1) is 0 and must be replaced by the chip's own when the unit is integrated.

MBIST_STATUS, least significant bit first (the first bit shifted out):

========== ====================================================
Bits       Contents
========== ====================================================
0          DONE: the last BIST run has finished
1          PASS: DONE and no memory failed
16 to 2    FAIL: bit 2 + i set when memory i failed
106 to 17  first failing address of memory i in bits 17 + 6i to 22 + 6i (0 if it did not fail)
========== ====================================================

Memory indices: 0 to 2 ``in_bank_0`` to ``in_bank_2``, 3 to 6 ``spec_bank_a0`` to ``spec_bank_a3``, 7 to 10 ``spec_bank_b0`` to ``spec_bank_b3``, 11 to 14 ``ola_bank_0`` to ``ola_bank_3``.

A BIST run takes exactly 1,941 ``clk`` cycles from the start strobe in the core to DONE, with the data path held for 1,940 of them. A start made while the core is in reset, as the TAP sees it, is dropped. Every MBIST_STATUS field reads 0 while DONE is 0, which includes about three TCK cycles after a start. The MBIST_CONTROL register captures 0. ``jtag_tdo`` is 0 outside the Shift-IR and Shift-DR states. The groups run one after the other: group 0 holds memories 0, 3, 7, 11 and 6, group 1 holds 1, 4, 8, 12 and 10, group 2 holds 2, 5, 9, 13 and 14. DONE clears when a new run starts.

Scan
----

``scan_mode`` and ``scan_en`` are 0 in normal operation. The chain definition gives the length and order of each of the eight chains.

Results
-------

Measured by the testbench on the RTL (``signoff run --only bench``, twelve runs):

============================== ============ =====================
Figure                         Value        Limit
============================== ============ =====================
latency                        2,251 cycles at most 2,600, constant
latency spread over all runs   0 cycles     0
output interval (workload)     6.0 cycles   6
============================== ============ =====================
