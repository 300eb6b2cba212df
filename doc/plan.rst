Jacksnipe-AJ specification
==========================

Jacksnipe-AJ is the interference mitigation unit of one band of a multi-frequency GNSS receiver. It takes 12-bit complex samples at 24 Msps from the decimation filter and sends cleaned samples at the same rate to the correlator sample bus. Three stages run in series: chirp trackers that follow swept jammers, two adaptive complex notch sections for narrowband tones, and a frequency-domain excision stage built on one radix-4 FFT engine and fifteen 64x64 SRAMs. The block is one flat level, ``jacksnipe``, in IHP SG13G2, clocked at 144 MHz.

The ports and registers are described in the interface specification (``doc/interface.rst``). This document gives the data path, its arithmetic, the clocks and resets, the test modes and the floorplan. The reference model in ``model/`` implements the arithmetic below bit for bit and is the golden reference for the testbench.

Sample flow
-----------

The core clock ``clk`` runs at 144 MHz (6.944 ns). A sample arrives with ``in_valid`` exactly once every six cycles, so each unit has a six-cycle sample slot. The sample passes through the input register, the chirp trackers in index order, notch section 0, notch section 1 and the excision stage, then leaves through the output register. Every unit has a fixed latency in cycles, so the total latency is constant.

All samples between units are 12-bit two's complement I and Q. Every intermediate result that is narrowed is saturated to the range of its width unless the text says that it wraps.

Notation: ``>>>`` is an arithmetic right shift (rounding toward minus infinity), ``sat_n(v)`` clamps ``v`` to ``[-2^(n-1), 2^(n-1)-1]``, ``rnd_s(v) = (v + 2^(s-1)) >>> s``, ``wrap_32(v)`` keeps the low 32 bits as a two's complement value, and ``round(v)`` is ``floor(v + 1/2)``. The constant tables are computed in double precision and written into the RTL by ``model/tables.py``.

Chirp tracker
-------------

Each tracker follows one swept jammer and subtracts its replica. Tracker ``t`` takes the residual of tracker ``t-1`` (tracker 0 takes the input samples) and passes its own residual on. The number of trackers is the RTL parameter ``TRACKERS`` (2 to 4).

State
~~~~~

========== ============= ================================================
Register   Format        Meaning
========== ============= ================================================
phase      u32           cycles, 2^32 is one cycle
frequency  s32           cycles per sample, scaled by 2^32
chirp      s32           cycles per sample squared, scaled by 2^32
amplitude  u11           replica amplitude in input LSB (0 to 2047)
sum_i      s24           integrator, in-phase
sum_q      s24           integrator, quadrature
count      u5            samples since the last dump
========== ============= ================================================

Replica table
~~~~~~~~~~~~~

The replica is read from a quarter-wave sine table of 256 entries, ``T[k] = round(2047 * sin(2*pi*(k + 0.5)/1024))``. The table index ``n`` is the top 10 bits of the phase, ``q = n[9:8]`` and ``k = n[7:0]``:

==== ================ ================
q    cos              sin
==== ================ ================
0    ``T[255-k]``     ``T[k]``
1    ``-T[k]``        ``T[255-k]``
2    ``-T[255-k]``    ``-T[k]``
3    ``T[k]``         ``-T[255-k]``
==== ================ ================

Per sample
~~~~~~~~~~

For each input sample ``x`` (s12 I and Q), with ``(c, s)`` the table's cosine and sine for the current phase and ``A`` the amplitude:

1. Replica: ``r_i = rnd_11(A * c)``, ``r_q = rnd_11(A * s)``.
2. Residual: ``e_i = sat_12(x_i - r_i)``, ``e_q = sat_12(x_q - r_q)``. The residual is the tracker's output.
3. Dechirp: ``z_i = rnd_11(e_i * c + e_q * s)``, ``z_q = rnd_11(e_q * c - e_i * s)``.
4. Integrate: ``sum_i += z_i``, ``sum_q += z_q``.
5. Propagate: ``phase = wrap_32(phase + frequency)``, ``frequency = wrap_32(frequency + chirp)``. This is one cycle of the hardware. Each register has one adder for this step and one for the correction below, and the sum is selected at the register, so that the correction cycle's select does not lie ahead of an adder.
6. Dump: when ``count`` is 31, ``(D_i, D_q) = (sum_i, sum_q)``, both sums clear and a correction is scheduled. ``count`` increments modulo 32.

Correction
~~~~~~~~~~

The correction computed from a dump at sample ``d`` is added after the propagation of sample ``d + 3``, so that sample ``d + 4`` is the first to use the corrected state. With ``E_i = sat_16(D_i)`` and ``E_q = sat_16(D_q)`` and the gains committed at dump ``d``:

- ``phase = wrap_32(phase + ((KP * E_q * 2^8) >>> SP))``
- ``frequency = wrap_32(frequency + ((KF * E_q) >>> SF))``
- ``chirp = wrap_32(chirp + ((KR * E_q) >>> SR))``
- ``amplitude = min(max(amplitude + ((KA * E_i) >>> SA), 0), 2047)``

Each gain ``K`` is s16 and each shift ``S`` is u5. The products are 32-bit, and the phase product is scaled by 2^8 (40 bits) so that the phase loop reaches a gain near 0.5 for jammers down to a few LSB. The correction is an increment, never an overwrite, so the propagation steps made since the dump are kept. The hardware applies it in a fixed cycle of the slot of sample ``d + 3`` other than the propagation cycle, which is at most 18 cycles after the dump. Because the correction lags the dump by three samples, the programmed gains are the steady-state Kalman gains multiplied by the state transition raised to the third power (``K' = F^3 K``).

Enable
~~~~~~

While a tracker is disabled its residual equals its input, ``phase`` and ``amplitude`` are 0, ``frequency`` and ``chirp`` follow the programmed start values ``F0`` and ``R0``, and the integrator, ``count`` and any pending correction are cleared. The first sample after the enable is sample 0 of the dump count. The latency of a tracker is the same enabled or disabled.

Notch section
-------------

Each section is a first-order adaptive complex notch with transfer function ``(1 - w z^-1) / (1 - rho w z^-1)``, with ``rho = 1 - 2^-k``. The coefficient ``w`` adapts by complex LMS toward the tone, ``w = exp(j*omega)``.

========== ============= ================================================
Register   Format        Meaning
========== ============= ================================================
w          s16 I and Q   coefficient, 2^14 is 1.0
x_prev     s12 I and Q   previous input
y_prev     s12 I and Q   previous output
========== ============= ================================================

For each input ``x``, with pole shift ``k`` (0 to 7) and step shift ``m`` (0 to 31):

1. ``v = y_prev - (y_prev >>> k) - x_prev`` (each part s14).
2. ``u_i = rnd_14(w_i * v_i - w_q * v_q)``, ``u_q = rnd_14(w_i * v_q + w_q * v_i)``.
3. ``y = sat_12(x + u)``. ``y`` is the section's output.
4. ``g_i = y_i * v_i + y_q * v_q``, ``g_q = y_q * v_i - y_i * v_q``.
5. ``w_i = sat_16(w_i - (g_i >>> m))``, ``w_q = sat_16(w_q - (g_q >>> m))``.
6. ``x_prev = x``, ``y_prev = y``.

The recursion (steps 1 to 3) and the update (steps 4 and 5) each contain a complex multiply-add, and both finish inside the sample slot as registered steps. No multicycle path is declared. While a section is disabled its output equals its input, ``w`` equals the programmed start value ``W0`` and both previous values are 0.

Excision stage
--------------

Frames
~~~~~~

Samples are grouped in hops of 128. When hop ``h`` is complete, frame ``h`` is processed: hop ``h - 1`` followed by hop ``h``, 256 samples ``s[0..255]``. A hop that does not exist (before the first sample after a restart) reads as zeros. Each frame produces 256 time-domain values ``y_h[0..255]``. The output for the samples of hop ``h - 1`` is the overlap-add of the second half of frame ``h - 1`` and the first half of frame ``h``:

``out[m] = sat_12(rnd_3(y_(h-1)[128 + m] + y_h[m]))`` for ``m`` = 0 to 127,

where the frame before the first is zero. The first frame after a restart (its first half is empty) produces no output. Its second half is kept as the overlap tail, so the first output sample is the first input sample, one latency after it arrived.

Window
~~~~~~

The periodic Hann window ``W[n] = round(16384 * sin(pi*n/256)^2)`` for ``n`` < 128 and ``W[n] = 16384 - W[n - 128]`` for ``n`` >= 128 sums to exactly 16384 at 50% overlap, so with no bin zeroed the chain returns its input, apart from rounding. The windowed input is ``a[n] = rnd_11(s[n] * W[n])`` for I and Q, 16 bits with three fractional bits.

Transforms
~~~~~~~~~~

Both transforms are 256-point radix-4 decimation in time, four stages each, computed in place on an array ``a[0..255]`` of complex s16 values. Twiddle factors are s16 with 2^14 as 1.0. With ``C[k] = round(16384 cos(2 pi k/256))`` and ``S[k] = round(16384 sin(2 pi k/256))``, the forward twiddle is ``Wf[k] = (C[k], -S[k])`` and the inverse twiddle is its conjugate ``Wi[k] = (C[k], S[k])``. ``rev_j(v)`` reverses the order of the lowest ``j`` base-4 digits of ``v``.

Stage ``s`` (1 to 4) works on digit ``p = 4 - s``. For every index ``i`` whose digit ``p`` is 0, let ``q = rev_(s-1)(i >> 2(p+1))`` and ``L = 4^s``, and for each lane ``d`` (0 to 3):

- ``t_d = a[i + d * 4^p]`` if ``d * q`` is 0, else ``t_d = cmul(a[i + d * 4^p], W[d * q * 256/L])``, where ``cmul(x, w) = (sat_16(rnd_14(x_r w_r - x_i w_i)), sat_16(rnd_14(x_r w_i + x_i w_r)))``.
- The butterfly forms ``b_k = sum over d of t_d * (-j)^(d k)`` for the forward transform and ``t_d * (+j)^(d k)`` for the inverse, exactly, with no rounding.
- Forward: ``a[i + k * 4^p] = sat_16(rne_2(b_k))``. Inverse: ``a[i + k * 4^p] = sat_16(b_k)``.

``rne_2(v) = (v + 1 + ((v >>> 2) & 1)) >>> 2`` rounds half to even. Rounding half up would bias every forward stage by +1/8 LSB in all bins alike, which the inverse gathers into the first sample of each frame (about +4.7 LSB on average in the model).

The forward transform runs on the windowed input in natural order and leaves bin ``X[k]`` at position ``rev_4(k)``; it is scaled by 1/256. The inverse transform runs the same stages on the bins in natural order. Since they are stored at digit-reversed positions, inverse stage ``s`` combines positions that differ in digit ``s - 1``, and the result ``y[n]`` lands at position ``n``. The first stage of each transform has unity twiddles, so in the forward transform its multipliers apply the window, and in the inverse they form the bin power.

Excision
~~~~~~~~

The power of bin ``k`` is ``P[k] = X_r[k]^2 + X_i[k]^2`` (u32) and the frame's sum is ``Psum`` (u40). With excision enabled and the threshold multiple ``TAU`` (u16, 4 fractional bits), bin ``k`` is zeroed before the first inverse stage when

``P[k] * 4096 > TAU * Psum``,

that is, when its power exceeds ``TAU/16`` times the mean bin power. No divider is needed.

With every stage disabled the output differs from the input by at most 5 LSB (about 1 LSB rms) in the model, over the passthrough case and a longer noise run. The error comes from the 1/256 scaling of the forward transform with three fractional bits, so it does not shrink with the signal. The number of zeroed bins in the frame is reported as a status value. ``TAU`` and the excision enable are committed at frame start, so one frame is never processed with two settings.

Frame schedule
~~~~~~~~~~~~~~

Processing of a frame starts one cycle after the ``in_valid`` of the hop's last sample (``frame_start``) and must finish within the hop (768 cycles). The engine reads four points and writes four points per cycle. Each transform stage takes 64 cycles plus the engine's read-to-write depth ``D``, and stages do not overlap. The power pass reads the spectrum once, and the threshold step forms ``TAU * Psum`` one bit per cycle. The engine's depth is ``D = 11``: three cycles of read and operand selection, one for the multiplier tree, two for a split 32-bit add, one for the power compare, the bypass and the rounding clamp, two for the butterfly and one for rounding and bank rotation.

======= ================= ========
Step    Starts at cycle   Cycles
======= ================= ========
F1      0                 75
F2      75                75
F3      150               75
F4      225               75
P       300               72
T       372               24
I1      396               75
I2      471               75
I3      546               75
I4      621               75
======= ================= ========

Memory activity ends 698 cycles after frame start, which leaves 70 cycles of the hop. The general bound ``8 * (64 + D) + 72 + 24 <= 768`` holds for ``D`` up to 20. An assertion in ``frame_sequencer`` checks that each frame and its pipeline have drained before the next hop completes.

Latency
~~~~~~~

The latency from ``in_valid`` of a sample to ``out_valid`` of the same sample is constant:

=========================== ==================
Stage                       Cycles
=========================== ==================
input stage                 3
each chirp tracker          1
each notch section          7
excision stage              2,232
=========================== ==================

The excision stage takes 1,531 cycles to fill a frame and 701 cycles from frame start to the first output of the hop. With ``TRACKERS`` = 2 the latency is 2,251 cycles, against the specification's limit of 2,600.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The reference model applies every register write between two input samples, at the same sample for every unit. Frame ``h`` uses the excision enable and ``TAU`` pending before input sample ``128 h + 127``. Gains pending before sample ``d`` are committed at the dump of sample ``d``. In the hardware each unit sees a sample some cycles after the unit before it, so a write that lands within the front-end depth of a commit point may take effect one commit later than in the model. A testbench that compares against the model bit for bit either configures before the stream or keeps its writes away from the commit points.

Limits of the algorithms
~~~~~~~~~~~~~~~~~~~~~~~~

A tracker integrates over only 32 samples, so a strong signal that crosses its chirp disturbs it briefly (the residual of a tracker crossed by another jammer rose to between -13 and -7 dB for a few blocks in the model). A notch captures only a tone within about ``2^-k`` radians of its coefficient, and a strong untracked jammer can pull it away, so ``W0`` must be programmed near the expected tone and the step kept small while the trackers pull in.

Clocks and resets
-----------------

========== ========== ============ ===============================================
Clock      Port       Frequency    Contents
========== ========== ============ ===============================================
clk        clk        144 MHz      data path, memories, BIST, configuration registers
ring_clk   ring_clk   up to 20 MHz register ring node
jtag_tck   jtag_tck   up to 25 MHz test access port and its data registers
========== ========== ============ ===============================================

The clocks are mutually asynchronous in the functional and MBIST modes, and ``ring_clk`` and ``jtag_tck`` may run at any frequency up to the one in the table. Each domain has an active-low reset (``rst_n``, ``ring_rst_n``, ``jtag_trst_n``), asserted asynchronously. ``rst_n`` and ``ring_rst_n`` are released through a two-stage reset synchronizer in their own domain. The TAP controller and its instruction register are reset directly by ``jtag_trst_n`` with no release synchronizer, so the controller responds to the first ``jtag_tck`` edge after release, as IEEE 1149.1 requires. ``jtag_tms`` must be high at that edge. The TAP's data registers that take part in a crossing use a synchronized copy. In scan mode every synchronizer is bypassed from its reset port.

Each reset must be asserted for at least 150 ns. The crossings need no longer reset at any frequency of ``ring_clk`` and ``jtag_tck``, nor with either of them stopped, because the ring and TAP sides catch a core reset of any length and the core's side waits for them (section Domain crossings).

Domain crossings
~~~~~~~~~~~~~~~~

A ring access crosses to the core as a toggle request with its command, address and data held, and returns as a toggle acknowledge with its read data held. A BIST start crosses from the TAP to the core in the same way. The BIST results stay in the core, and the TAP reads them behind a two-stage synchronizer on the done flag.

Each crossing is reset as a pair. Each side takes the other domain's reset through a stage that the far reset clears at once, followed by a two-stage synchronizer on its own clock. It sees an assertion at the second rising edge of its own clock after it, or the third if the synchronizer resolves late, and its toggle registers clear right after that edge, never between two edges. It sees the release at the third rising edge after the far domain's synchronized reset rises, or the fourth if late. A request made while the far side is in reset, as the near side sees it, completes at once and is marked as not executed. The core's side of each crossing leaves reset only after it has seen, through another two-stage synchronizer, that the ring or TAP side has cleared its own registers since the core's reset was asserted. With ``ring_clk`` or ``jtag_tck`` slow, or stopped during ``rst_n``, the core's side stays in reset until that clock has run for two edges, so the core never takes a request toggle from before its reset for a new request.

The held command, address, data and read data have no reset, and the far side reads them only after the toggle that follows them has passed its synchronizer. The receiving side delays the synchronized request toggle two cycles more than the synchronized far-side reset, so a request toggle cleared by a reset of the source never reaches the strobe. The source side takes the synchronized acknowledge one cycle after its far-side reset synchronizer, so an acknowledge cleared by a reset of the receiving side is never taken for an answer. Outside scan mode, a reset of one domain therefore never changes a strobe or an answer that another domain takes between two edges of that domain's clock. A ring write is executed whole or not at all, and no other register changes. A BIST start is taken or cancelled, and the data path is held only by a run. A ring read is reported as executed with its read value, or as not executed with read data 0.

Each BIST collar keeps its fail flag and first failing address through ``rst_n``, and a BIST start clears them. The TAP captures them in MBIST_STATUS only while its synchronized done flag is set and the crossing has been ready for two TCK cycles, so a capture takes the results of a completed run whole or 0.

Effect of each reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ========================================================================
Reset           Effect
=============== ========================================================================
``rst_n``       Clears the data path, the configuration registers and the BIST controller. ``out_valid`` stays low until one latency after the first sample accepted after release. A ring access in progress is reported as the interface specification gives (section Register ring). A BIST run in progress is abandoned and reports not done.
``ring_rst_n``  Clears the ring node. ``ring_out_valid`` is low during reset. After release the node discards bytes until ``ring_in_valid`` has been low for a cycle. An access in flight is executed whole or not at all, and the core and its registers keep running.
``jtag_trst_n`` Puts the TAP in Test-Logic-Reset with IDCODE selected. A start in flight is taken or cancelled. A running BIST continues and its results stay readable after the TAP leaves reset.
=============== ========================================================================

No port accepts a transfer while the logic behind it is in reset.

Test modes
----------

========== ======================================== ===========================================
Mode       Clocks                                   Held
========== ======================================== ===========================================
func       clk 6.944 ns, ring_clk 50 ns, jtag_tck   ``scan_mode`` = 0, ``scan_en`` = 0
           40 ns, asynchronous
shift      all three at 40 ns from one source       ``scan_mode`` = 1, ``scan_en`` = 1
capture    one domain pulses per capture cycle,     ``scan_mode`` = 1
           40 ns
mbist      as func                                  ``scan_mode`` = 0, ``scan_en`` = 0, BIST enable = 1
========== ======================================== ===========================================

Every flip-flop is a scan flip-flop. The chains are stitched from placement into eight chains of equal length within 1%, from ``scan_in`` on the west edge to ``scan_out`` on the east edge, with a lockup latch wherever a chain passes from one clock domain to another.

Memory BIST runs March C- (up w0, up r0w1, up r1w0, down r0w1, down r1w0, up r0) on every SRAM through its BIST port at 144 MHz, in three groups of five. A start request first holds the data path, so every functional ``A_MEN`` is low, and ``A_BIST_EN`` changes only with two idle cycles on each side. When BIST is done the data path restarts as after ``rst_n``, with the configuration kept.

Floorplan
---------

The block is a strip with a 5:1 outline at 52% utilization, counting standard cells and macros over the core. Before RTL freeze the outline was derived in ``flow/outline.tcl`` from the synthesized area: every flip-flop is counted at the size of its scan twin, the logic is grown by 1.18 for the clock tree and repair, the macros (15 x 50,489 um2) are added, and the sum is divided by 0.52.

The RTL is frozen, and the outline with it. The die is 4,592.70 by 918.54 um (4.219 mm2) and the core 4,577.34 by 903.42 um, with margins of 7.68 um at the short edges and 7.56 um at the long edges. In the routed layout of run ``fp9`` the standard cells take 1,407,483 um2 and the macros 757,337 um2, which is 52.4% of the core. ``flow/config.mk`` fixes the outline with ``DIE_AREA`` and ``CORE_AREA``. A change to the RTL after freeze needs a reason from a report, a review or a failing test.

The SRAMs stand with their 784 um side along the length, in four rows and four columns. Rows N2 and S2 lie along the north and south edges of the core and rows N1 and S1 inside them, with a 60 um channel between the two rows of each side for the outer SRAMs' read registers. The north rows are placed R0 and the south rows MX, so every pin edge faces the central band between N1 and S1. Column A starts 640 um from the west edge of the core, column D ends 120 um from the east edge, and the columns share the rest of the length as equal gaps. The gaps carry the crossbar between the FFT engine and the spectrum banks and the read registers of the outer rows.

======== ============================ ==================================================
Column   Macros                       Logic in the central band
======== ============================ ==================================================
west     none                         input stage, trackers, ring node, configuration
                                      registers, TAP
A        in_bank_0 (N2), in_bank_1    notch sections
         (N1), in_bank_2 (S1)
B        spec_bank_a0, a1 (N1, S1),   FFT engine
         spec_bank_b0, b1 (N2, S2)
C        spec_bank_a2, a3 (N1, S1),   FFT engine, BIST controller between B and C
         spec_bank_b2, b3 (N2, S2)
D        ola_bank_0 to 3              frame sequencer, excision, overlap-add, output stage
======== ============================ ==================================================

The platform's 40 um macro halo would fill the channels, so the floorplan sets its own: 10 um at the short sides and 5 um at the long sides. During global placement the trackers, ring node, configuration registers, TAP and input stage are held to the west zone, which gives them about 570,000 um2 of core at 60% density once repaired, and the notch sections to column A's central band. Each region is a single rectangle with no macro inside its bounds, because global placement spreads a region's cells over its bounding box. Global placement also keeps every other cell out of a region, and only registers keep their unit's name after synthesis, so each placement group holds its unit's registers and the logic cone that feeds them, traced back to the nearest register, macro or clock gate. The BIST controller is held to a 100 by 100 um box in the middle of the central band between columns B and C. Pins are placed on the west and east edges only, in groups by interface.

Power grid
----------

The grid has Metal1 followpin rails, horizontal Metal5 straps and vertical TopMetal1 straps (6 um wide, 90 um pitch), which carry the block's supply pins. TopMetal2 is not used. Each macro row gets a 5.6 um VDD strap over its ``VDD!`` band and another over its ``VDDARRAY!`` band, each with a 5.6 um VSS strap 11.34 um away over the macro, so the SRAM supply pins, which rise on Metal4, are joined to the grid. The four rows give 44.8 um of Metal5 per rail over the macros, above the 24 um that keeps the spread from the middle taps under 12 mV at about 20 mA each. Between the macro rows narrower pairs (2.2 um, VDD and then VSS one row above) lie at most 37.8 um apart.

Every Metal5 strap runs the full length of the core and is centred on a Metal1 rail of its own supply. The rails reach TopMetal1 through via stacks wherever they cross a TopMetal1 strap, and a stack passes Metal5 on its way; centred so, a strap up to 5.9 um wide stays clear of the other supply's stacks, which stand 3.78 um away. Run fp9 placed the straps without regard to the rails, and about 2,000 via stacks and landing pads of one supply overlapped a Metal5 strap of the other, which sign-off's routing and LVS checks found as VDD-VSS shorts. The Metal5 straps form a grid of their own in pdngen, which does not see the other grid's shapes, so the floorplan stage ends with a check (``flow/pdn_check.tcl``, run by ``flow/pdn_vias.tcl``) that fails on any supply via or patch overlapping a strap or rail of the other supply, on Metal2 to TopMetal1. On run fp9's grid it reports 2,156 overlaps and fails; on the same floorplan with the rail-centred straps it reports none, and every macro keeps 136 Metal4-to-Metal5 vias on each supply. Where a strap crosses a TopMetal1 strap, the rail beneath it reaches TopMetal1 twice, by its own stack and by the strap's via, and their TopVia1 cuts overlap (sign-off's DRC of run fp9: 4,218 TopVia1 width and 4,056 TopVia1 spacing markers, with 243 Metal5 spacing markers between misplaced straps and landing pads). ``flow/pdn_vias.tcl`` removes the rail stack's TopVia1 array at such crossings, so the rail reaches TopMetal1 through the strap, and the check also fails on two via arrays of one supply closer than 0.42 um on any cut layer: 977 such pairs on run fp9's grid, 2,120 on the rail-centred grid before the removal and none after it.

The chip taps each rail at five points along the length, at x = (2k + 1) L / 10. The static drop limit is 2% at 1.25 times the full-load power, which is 1.6% (19.2 mV) at the workload's own power, because static drop is linear in current.

Post-route repair
-----------------

Placement and global-route parasitics under-read two kinds of wire: those from the logic to the SRAM data and BIST pins, which run up to 140 um around a macro to pins on its far edge, and the read-data wires from ``A_DOUT``. Run fp10's routed layout, judged by sign-off, missed the slew limit on 92 pins at the slow corner, 90 of them SRAM inputs, and the 64 fF ``A_DOUT`` load on 80 pins, and missed hold by up to 0.183 ns at SRAM BIST data pins, none of which the flow's estimates showed. The flow's last stage (``flow/eco.tcl``, run by ``make final``) therefore repairs the routed layout on extracted parasitics at both corners, in two rounds, and then recovers area in a third. Round 1 (flow variant ``eco``) reads the base flow's routed layout and routes every net again. Round 2 (flow variant ``eco2``) reads round 1's layout and routes only the nets that it changes. Round 3 (flow variant ``eco3``) reads round 2's layout, sizes cells down where timing allows and routes only the nets of the cells that it resizes. Its layout is the signed-off one.

The parasitics are sign-off's: one extraction with the kit's rules, nominal resistance, and the capacitance scaled by 1.12 for the slow corner and 0.88 for the fast corner (``flow/eco_parasitics.tcl``). The kit's technology LEF gives Via3 no resistance, and the stage sets it to 20 ohms like the other lower vias, as sign-off does. On run fp13's layout these parasitics read the worst setup path and the worst hold pin exactly as sign-off did (-0.0828 ns and -0.0026 ns), where one nominal extraction for both corners had read the setup path 0.28 ns better. Round 1 extracts in its own session. Rounds 2 and 3 read the files that ``flow/eco_check.tcl`` extracted from the previous round's layout in a separate session, because the extraction reorders the wires in memory and the detailed router then stops on every wire that it did not route in that session (``DRT-1010``, "unsupported non-orthogonal wire"). For the same reason round 1 routes every net again. A net that the repair changes is timed on placement estimates, and every other net on the extracted parasitics.

Rounds 1 and 2 make these changes:

- in round 1, the tie cell of every tied SRAM pin is moved beside its pin, outside the pin edge. Global placement had left about 160 of the 2,047 tie cells on the far side of their macro, so that their nets crossed it between the supply straps, and one such net ended as a Metal5 short with VDD (run fp13);
- the TDO register's clock inverter is fed from the ``jtag_tck`` port net beside it, not from the end of the ``jtag_tck`` tree. TDO changes on the falling edge and has 0.8 ns after it at the specification's 18 ns budget (design review DR-14); the tree builder hung the inverter on a branch that runs 560 um east to the tree's root and back, which clocked the register 1.5 ns after the port against a mean of 1.07 ns at the other TAP registers, and run fp12's repaired layout missed the output by 0.110 ns. The paths into and out of the register are half-period paths of the 40 ns TCK period;
- a register or clock-gate clock pin whose transition exceeds 0.13 ns at the slow corner (sign-off holds clock pins to 150 ps at the typical corner, about 0.185 ns at the slow one) gets a repeater halfway along its branch wire, one for each group of such pins on a net; in run fp12 they sat up to 245 um from a 16x buffer that also drove four leaf buffers;
- every pin that misses a slew or load limit, every SRAM input whose transition comes within 20% of its slow-corner limit (sign-off also holds it to the typical corner's, 0.8 times that) or whose driver lies over 150 um away, and every SRAM data output with more than 70% of its 64 fF load limit or a load over 100 um away gets a buffer of its own beside it, and so does, in round 2, every register or gate output over 80% of its 300 fF load limit; an output drives only a buffer at the output, which takes over its loads. A rerouted net can detour: in run fp13, a scan connection came out 575 um longer and an ``A_DOUT`` net 217 um long came out over its limit;
- ``repair_design`` with 20% margin on load and 10% on slew, then setup repair with 0.1 ns of margin and every cell size free. A driver on a path still under the setup margin whose output transition exceeds 0.4 ns then gets a buffer at its output, and setup repair runs again; the kit has no larger NAND3, and the repair's own buffering failed on such drivers (``RSZ-0075``). Then hold repair with 0.1 ns of margin at both corners. Rerouting every net cost up to 0.07 ns against the stage's own figures in run fp12;
- legalization of the new, resized and moved cells only, with every other cell locked;
- incremental global route for the changed nets, then detailed routing (round 1: every net; rounds 2 and 3: the changed nets), antenna repair (up to four rounds, diodes for nets within 20% of a limit), then the router's remaining violations: the nets in them are routed again from scratch, twice at most, and the stage stops with an error if any violation remains. Then fill, and the database written before any further extraction, which drops the router's patch shapes.

Round 3 recovers the area that the repairs spent on cells that kept ample slack once extracted. With every net on round 2's extracted parasitics it sizes cells down where the path keeps 0.1 ns of setup margin (``repair_timing -recover_power``), with no buffer removed and the delay cells barred, which it otherwise takes for small buffers (a 1.4 ns ``sg13g2_dlygate4sd3_1`` in place of an 8x buffer cost an FFT path 0.040 ns in trial ``rec2``, ``runs/rel13.rst``). The recovery holds neither slew nor load and lets some paths through a resized cell fall under the margin, so a resized cell gets its size back when it then drives a pin within 10% of its slew limit or 20% of its load limit, feeds an SRAM input whose transition comes within 20% of the limit, or lies on a path under 0.1 ns. Then come legalization and routing as above. Round 2's own session cannot do this, because there the nets that it repaired carry placement estimates: a resize on the scan enable tree re-estimated its 0.4 pF net 0.8 ns slower, and the recovery stopped after 1,100 um2 (trial ``rec1`` on run ``rel12``'s round-1 layout).

``flow/eco_check.tcl`` then reads each round's layout in a new session with the same parasitics and reports its slack and electrical misses. On run fp14 its figures equalled sign-off's to the picosecond (-0.1334 ns after round 1, -0.0678 ns after round 2). The stock final report and GDS steps run on round 3's layout.

Revision 2
----------

Revision 2 adds ``STATUS.INPUT_CLIPPED`` (``doc/interface.rst``) and raises the IDCODE version from 1 to 2 (0x25A17001). The sources hold revision 2, and its layout is built from them by the flow above.

The flag is taken at the input. A flag from the transforms would not see a strong jammer: the Hann window bounds the input modulus, every forward stage divides its four-point sum by four with unit-modulus twiddles, so no forward value reaches a clamp, and an inverse clamp needs bins that excision has zeroed. The input stage registers one flag from the four full-scale compares of each sample that the data path accepts (``out_valid`` of the input stage and no hold), and the configuration registers keep it until it is cleared. Both sit in the west zone, so every new net is short.

Release 1.1 made revision 2 as an ECO on release 1.0's routed layout. Its patch and derived edit (``eco/``), its stage (``flow/rev2_eco.tcl``), the edit's generator (``scripts/eco_edit.py``) and its sign-off configuration (``signoff/jacksnipe_rev2.toml``) are not part of the build. They run with ``make signoff`` at commit ``20b7794``.

Size
----

The first synthesis of the full design (run ``trial1``, the flow's synthesis with the ABC area script, buffers removed) has 57,923 logic cells at ``TRACKERS`` = 2, of which 6,696 are flip-flops. At ``TRACKERS`` = 3 it has about 66,000, and each further tracker adds about 6,000. Two trackers come nearest to the estimate of 33,000 cells, so ``TRACKERS`` is 2. The estimate was low for every arithmetic unit, because the kit has no full-adder cell and the area script maps a full adder into about eleven cells. The planned size is corrected to the measured one. No function was removed to reach it.

The flow now maps each unit on its own, which keeps the adders fast, and the tracker, the notch sections and the excision rounding were pipelined further for timing. Synthesis of that RTL (run ``fin1``) gives 67,027 logic cells, of which 8,076 are flip-flops, and about 953,000 um2 without buffers and macros. The sign-off size bar is 1.5 times the locked 66,000 cells.

The frozen RTL (run ``fp9``) synthesizes to 71,052 logic cells without the 4,711 synthesis buffers, of which 8,696 are flip-flops. The notch section grew to about 6,900 cells when its update path was rebuilt for timing, and each tracker gained a second adder for each state register.

The units were also synthesized alone, flat with the area script, after the first timing rework of the tracker and the notch section:

=============================== ========= ============ =============================================
Unit                            Planned   Synthesized  Note
=============================== ========= ============ =============================================
chirp tracker (each)            3,400     6,958        two 16x12 Booth multipliers, 584 flip-flops
notch section (each)            2,600     5,497        two carry-save trees, 355 flip-flops
excision stage                  17,500    30,114       engine 24,483, excision 2,693, overlap-add 2,067, sequencer 885
SRAM collars and read registers 3,500     2,940        15 collars, 100 flip-flops each
BIST controller and TAP         800       729
ring node, registers, crossings 1,500     2,647        configuration registers 2,383 (plain mapping)
input stage, synchronizers      300       108
=============================== ========= ============ =============================================

The configuration registers hold a shadow, a pending and a committed copy of every wide value, about 1,160 flip-flops at three trackers. The excision engine carries four Booth multipliers of 17 by 16 bits and about 2,500 pipeline flip-flops.
