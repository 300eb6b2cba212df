Memory BIST and test access port
================================

Jacksnipe-AJ tests its fifteen 64x64 SRAMs with March C- (up w0, up r0w1, up r1w0, down r0w1, down r1w0, up r0) through their BIST ports at the core clock. The BIST controller in the core drives one test bus to a collar beside each macro. Each collar applies the operations of its group, compares every read two cycles later and keeps a fail flag and the address of the first failing read. The five memories of a group are tested together, and the three groups one after the other. A run is started and read through an IEEE 1149.1 test access port on ``jtag_tck``. During a run ``clk`` must run at 144 MHz, and ``scan_mode`` and ``scan_en`` must be low.

Simulated figures come from Verilator 5.046 runs of the RTL. The testbench uses the kit's SRAM model, and the memory fault testbench uses its own stuck-bit model. The benches print no register values, so the values were taken from copies of the benches with print statements and probes added.

Instructions
------------

The instruction register is 4 bits wide and is shifted least significant bit first. It captures ``0001`` in Capture-IR, and the new instruction takes effect at the falling edge of TCK in Update-IR. Test-Logic-Reset selects IDCODE.

=============== ====== ========== ================================================================
Instruction     Code   DR length  Data register
=============== ====== ========== ================================================================
IDCODE          0x1    32         captures 0x15A17001 (revision 1) or 0x25A17001 (revision 2)
MBIST_CONTROL   0x8    1          captures 0, and an Update-DR with 1 starts a run
MBIST_STATUS    0x9    107        captures the BIST results
BYPASS          0xF    1          captures 0, and every code not listed here also selects BYPASS
=============== ====== ========== ================================================================

============ ================ ========
IDCODE bits  Field            Value
============ ================ ========
31 to 28     version          0x1 in revision 1, 0x2 in revision 2
27 to 12     part number      0x5A17
11 to 1      manufacturer     0x000
0            fixed            1
============ ================ ========

The manufacturer field is 0 and must be replaced by the chip's own when the unit is integrated.

Data registers
--------------

Every data register is shifted least significant bit first, so bit 0 is the first bit out on ``jtag_tdo``. TDI enters the top bit (bit 31 of IDCODE, bit 106 of MBIST_STATUS, bit 0 of the 1-bit registers).

MBIST_CONTROL has one bit. Capture-DR loads 0. At the falling edge of TCK in Update-DR, a 1 in the bit requests a run. If more than one bit is shifted, the last bit shifted in is the one that counts. The request is ignored while a run is going on, and dropped while the core is in reset as the TAP sees it (section Resets). An Update-DR with 0 does nothing.

MBIST_STATUS holds the results of the last run.

=================== ======== ==============================================================
Bits                Name     Contents
=================== ======== ==============================================================
0                   DONE     the last run has finished
1                   PASS     DONE and no memory failed
2 + i               FAIL     memory i failed
17 + 6i to 22 + 6i  ADDRESS  first failing address of memory i, 0 if it did not fail
=================== ======== ==============================================================

Every field reads 0 while DONE is 0, which covers the time before the first run, a run in progress and the time after the TAP sees ``rst_n`` (section Resets). DONE clears when a new run starts. The first failing address is that of the first mismatching read in March order. Elements 3 and 4 run downwards, so it need not be the lowest failing address. A failure at address 0 is told apart from no failure by the FAIL bit.

===== ================ ====== ========= ==============
Index Instance         Group  FAIL bit  ADDRESS bits
===== ================ ====== ========= ==============
0     ``in_bank_0``    0      2         22 to 17
1     ``in_bank_1``    1      3         28 to 23
2     ``in_bank_2``    2      4         34 to 29
3     ``spec_bank_a0`` 0      5         40 to 35
4     ``spec_bank_a1`` 1      6         46 to 41
5     ``spec_bank_a2`` 2      7         52 to 47
6     ``spec_bank_a3`` 0      8         58 to 53
7     ``spec_bank_b0`` 0      9         64 to 59
8     ``spec_bank_b1`` 1      10        70 to 65
9     ``spec_bank_b2`` 2      11        76 to 71
10    ``spec_bank_b3`` 1      12        82 to 77
11    ``ola_bank_0``   0      13        88 to 83
12    ``ola_bank_1``   1      14        94 to 89
13    ``ola_bank_2``   2      15        100 to 95
14    ``ola_bank_3``   2      16        106 to 101
===== ================ ====== ========= ==============

Scans
-----

The TAP samples TMS and TDI at the rising edge of TCK. ``jtag_tdo`` is updated at the falling edge, and the tester samples it at the next rising edge, which is also the edge that shifts the register. ``jtag_tdo`` is 0 outside Shift-IR and Shift-DR and has no high-impedance state. The testbench's driver changes TMS and TDI just after each falling edge. In the tables below, cycle n ends at rising edge n. TMS and TDI are the values at that edge, the state is the one that the edge enters, and TDO is the value that the tester samples at it.

An instruction scan runs from Run-Test/Idle back to Run-Test/Idle in 10 cycles.

====== ===== ============= ================ ============================================
Cycle  TMS   TDI           State entered    TDO and action
====== ===== ============= ================ ============================================
1      1     0             Select-DR-Scan
2      1     0             Select-IR-Scan
3      0     0             Capture-IR
4      0     0             Shift-IR         the register loads ``0001`` at this edge
5      0     code bit 0    Shift-IR         TDO 1
6      0     code bit 1    Shift-IR         TDO 0
7      0     code bit 2    Shift-IR         TDO 0
8      1     code bit 3    Exit1-IR         TDO 0
9      1     0             Update-IR        the instruction changes at the falling edge
10     0     0             Run-Test/Idle
====== ===== ============= ================ ============================================

A data scan of n bits runs from Run-Test/Idle back to Run-Test/Idle in n + 5 cycles.

============ ===== ============= ================ ===================================================
Cycle        TMS   TDI           State entered    TDO and action
============ ===== ============= ================ ===================================================
1            1     0             Select-DR-Scan
2            0     0             Capture-DR
3            0     0             Shift-DR         the register captures at this edge
3 + k        0     data bit k-1  Shift-DR         TDO bit k-1, for k from 1 to n-1
3 + n        1     data bit n-1  Exit1-DR         TDO bit n-1
4 + n        1     0             Update-DR        a start of MBIST_CONTROL is taken at the falling edge
5 + n        0     0             Run-Test/Idle    the start crosses to the core at this edge
============ ===== ============= ================ ===================================================

TDI carries the instruction code in an instruction scan and the start bit (1) in the MBIST_CONTROL scan. In the IDCODE and MBIST_STATUS scans its value is not used, and the benches drive 0 or random bits. A scan of MBIST_STATUS may stop after any number of bits, so a poll can shift out only DONE and PASS.

Procedure
---------

============ =========== ============================================================================
Step         TCK cycles  TMS and TDI
============ =========== ============================================================================
reset        5           TMS 1 from any state
or reset     1           ``jtag_trst_n`` low for at least 150 ns with TMS 1, released with TMS 1, then one cycle with TMS 1
idle         1           TMS 0, to Run-Test/Idle
IDCODE       37          data scan of 32 bits with IDCODE selected by Test-Logic-Reset, which reads 0x15A17001 (0x25A17001 in revision 2)
load         10          instruction scan of MBIST_CONTROL, TDI 0, 0, 0, 1
start        6           data scan of 1 bit with TDI 1
load         10          instruction scan of MBIST_STATUS, TDI 1, 0, 0, 1
wait         327 or more TMS 0 in Run-Test/Idle
poll         7           data scan of 2 bits, repeated while bit 0 (DONE) reads 0
read         112         data scan of 107 bits
============ =========== ============================================================================

Run time
--------

The controller samples the start strobe, then spends 4 cycles settling the data path, 4 cycles entering test mode and 640 cycles on each group (64 for each of the two single-operation elements and 128 for each of the four read-write elements). It then spends 4 cycles leaving test mode and 8 cycles while the far collars finish their last compares. The data path is held for 4 + 4 + 3 x 640 + 4 + 8 = 1,940 cycles, and DONE is set at the end of the 1,941st cycle counted from the start strobe.

The start crosses into the core through a toggle handshake. The start strobe in the core rises after the fourth rising ``clk`` edge that follows the TCK edge leaving Update-DR, and the controller takes it at the fifth. DONE returns through a two-stage synchronizer in the TAP. At 144 MHz and 25 MHz, DONE therefore rises between 13,500 and 13,507 ns after the TCK edge that leaves Update-DR of the start, the 338th and 339th rising TCK edges clock it through the synchronizer, and the 340th is the first edge that can capture it.

======================================================== ======================= ================================
Interval                                                 From the RTL            Measured in simulation
======================================================== ======================= ================================
start strobe to DONE                                     1,941 clk (13.48 us)    1,941 clk (13.478 us at 6.944 ns)
data path held                                           1,940 clk               1,940 clk
TCK edge leaving Update-DR to the start strobe           4 ``clk`` edges         4 ``clk`` edges
TCK edge leaving Update-DR to the first capturing edge   340 TCK                 340 TCK
======================================================== ======================= ================================

The figures were measured with probes on the start strobe, hold and done flag of the core, in the ``mbist`` run of the testbench, in both memory fault testbench runs (``+fault_memory=spec_bank_a2 +fault_address=37 +fault_bit=5 +fault_value=0`` and ``+fault_memory=all +fault_address=5 +fault_bit=9 +fault_value=1``) and in the sweep below.

With the procedure above, the capturing edge comes 13 cycles plus the wait after the edge that leaves Update-DR, so a poll makes sense after a wait of 327 TCK cycles in Run-Test/Idle. A simulation of the RTL that swept this wait read MBIST_STATUS as 0 with 326 cycles and as 0x3 with 327. This minimum has about 13 ns of margin at the nominal clocks and no allowance for clock tolerance or synchronizer settling. A wait of 348 TCK cycles in its place (2,000 ``clk`` cycles, about 14 us) has that allowance, so the first poll is best made then.

Ports during and after a run
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - During a run
     - After a run
   * - ``out_valid``
     - low for all 1,940 held cycles
     - low until one latency (2,251 ``clk`` cycles) after the first sample accepted after the restart
   * - ``out_i``, ``out_q``
     - hold their last value
     - change with the first ``out_valid``
   * - ``in_valid``, ``in_i``, ``in_q``
     - taken at the pins and dropped by the held data path, while the strobe check keeps running, so a stream that stops or slips sets ``STATUS.STROBE_ERROR`` as at any other time
     - the data path restarts as after ``rst_n``, with its configuration kept
   * - ring ports and registers
     - packets forwarded and executed, registers readable and writable with status values read as held, and ``STATUS`` at 0x04 (BIST_ACTIVE set, OUTPUT_ACTIVE clear)
     - BIST_ACTIVE reads 0, and OUTPUT_ACTIVE is set again by the first ``out_valid``

In the ``mbist`` run of the testbench, BIST is started with samples flowing. ``out_valid`` stayed low through the hold and rose again 2,249 ``clk`` cycles after the hold ended, and the output then matched the reference model run from a fresh start. ``STATUS`` read 0x04 during the run.

Resets
------

Each reset must be held low for at least 150 ns, and ``jtag_tck`` may be stopped while ``rst_n`` is low. The benches run ``ring_clk`` at 20 MHz and ``jtag_tck`` at 25 MHz and apply each reset for exactly 150 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect on a run
   * - ``rst_n``
     - Clears the BIST controller and the collars' test registers at once. The run is abandoned, and the data path restarts as after ``rst_n``. Each collar keeps its fail flag and first failing address, which the next start clears. A Capture-DR of MBIST_STATUS at the first or second rising TCK edge after ``rst_n`` falls takes the same word as before the reset, one at the third takes that word or 0, and from the fourth on MBIST_STATUS reads 0 until a new run ends. A start is dropped unless the TCK edge that leaves its Update-DR is the fourth rising TCK edge or a later one after the core's reset synchronizer releases (two ``clk`` edges after ``rst_n`` rises), or the fifth if the TAP's synchronizer resolves late. Loading MBIST_CONTROL after ``rst_n`` has risen covers this.
   * - ``ring_rst_n``
     - Clears the ring node only. The run goes on, and its results are unchanged.
   * - ``jtag_trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and ``jtag_tdo`` at 0. A run in progress goes on, and its results can be read after release. It must be released with TMS high. The data registers leave reset at the second rising TCK edge after release, which the reset, idle and IDCODE steps of the procedure cover. A reset that falls before the second rising ``clk`` edge after the TCK edge that leaves Update-DR of a start cancels the start, and one that falls after the third leaves the run going. Between the two either can happen, and the data path is held only by a run. A cancelled start leaves the results of the previous run in MBIST_STATUS, so the start must be repeated after such a reset.
   * - TMS reset
     - Five TCK cycles with TMS high change only the TAP state and the instruction. The run and its results are unaffected.

The ``reset_core`` and ``reset_tap`` runs of the testbench apply ``rst_n`` and ``jtag_trst_n`` across a start and during a run, and ``reset_all`` applies all three resets during a scan of MBIST_STATUS. A further simulation of the RTL applied each reset for 150 ns in the middle of a run. It read MBIST_STATUS as 0x3 after ``ring_rst_n`` and after ``jtag_trst_n``, and as 0 after ``rst_n``. A start scanned while ``rst_n`` was low started no run, and a TMS reset after a run left 0x3 in MBIST_STATUS.

Worked sequence
---------------

After power-up the memory fault testbench reads IDCODE and starts a run. It reads MBIST_STATUS with full scans, first at once and then after every 400 ``clk`` cycles until DONE is set. It then starts a second run and reads it in the same way. The status words are 107 bits, printed as 27 hex digits.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Read
     - Run
     - Value
   * - IDCODE after power-up
     - testbench ``mbist``, and both memory fault testbench runs
     - 0x15A17001, and 0x25A17001 in revision 2
   * - MBIST_STATUS during a run
     - testbench ``mbist``
     - ``0x000000000000000000000000000``
   * - MBIST_STATUS after a passing run
     - testbench ``mbist`` (run started in mid-traffic)
     - ``0x000000000000000000000000003``, bits 0 (DONE) and 1 (PASS)
   * - MBIST_STATUS after a faulty run
     - memory fault testbench, ``+fault_memory=spec_bank_a2 +fault_address=37 +fault_bit=5 +fault_value=0``, first and second BIST run
     - ``0x000000000000012800000000081``, bits 0 (DONE), 7 (FAIL of memory 5) and 47, 49 and 52 (ADDRESS of memory 5 = 37 = 0b100101). PASS is 0.
   * - MBIST_STATUS right after a new start
     - both memory fault testbench runs, second BIST run
     - ``0x000000000000000000000000000``
   * - MBIST_STATUS with every memory faulty
     - memory fault testbench, ``+fault_memory=all +fault_address=5 +fault_bit=9 +fault_value=1``, first and second BIST run
     - ``0x5F65334703AD2EA2271640BFFFD``, bits 0 and 2 to 16, and ADDRESS of memory i = 5 + 3i

The stuck-at-0 bit of ``spec_bank_a2`` survives the w0 and r0w1 elements and is found by the first read of the up r1w0 element, at address 37. The stuck-at-1 bits of the second case are found by the first read of the up r0w1 element.
