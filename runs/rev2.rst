Run rev2: revision 2 as an ECO on release 1.0
=============================================

Revision 2 adds ``STATUS.INPUT_CLIPPED`` and raises the IDCODE version to 2 (``doc/plan.rst``, section Revision 2). It was made on release 1.0's final layout, the ``eco2/6_final.odb`` of run ``rel1``, by ``make rev2-final``: the synthesis of the patched sources, the edit derived from it, and the ECO stage ``flow/rev2_eco.tcl`` (flow variant ``rev2``), then ``flow/eco_check.tcl`` in a session of its own, the final report and the GDS. Two trials ran. The second is run ``rev2``.

The edit
--------

``make rev2-edit`` synthesized the patched sources in 58 s and ``scripts/eco_edit.py`` compared the two netlists under 65,536 random patterns::

    eco_edit: 3 registers changed (u_ring_crossing.source_response[3]$_DFFE_PP_, u_tap.data_shift[28]$_DFFE_PN0P_,
    u_tap.data_shift[29]$_DFFE_PN0P_), 2 added (u_config.input_clipped_flag$_DFF_PN0_, u_input.clipped$_DFF_PN0_),
    68 logic cells copied, 103 existing nets reused

Synthesis maps the top level as one unit, so the patch changed the structure of much unchanged logic (the hold net came out as ``nand2b`` where release 1.0 has ``nand2``). A structural comparison, tried first, called 3,335 registers changed; the comparison by simulation finds the three whose function changed. The 68 cells are 25 for the four full-scale compares, 3 for the sticky bit, 35 for bit 3 of the ring read multiplexer, which synthesis rebuilt whole, and 5 for the two IDCODE bits. The result is ``eco/rev2_edit.tcl``. ``make rev2-edit`` derived it again from a second synthesis with the same bytes, and fails when the two differ (tried with one cell size changed in a copy: ``cmp`` reports the difference and exits 1). With the driver of the hold net left out of the layout's cell list, the script copies that gate too (69 cells). An edit that names an instance the layout lacks stops the stage (``FLW-0960``, tried).

The ECO stage
-------------

================================= ===================== =====================
Step                              Trial 1               Run rev2
================================= ===================== =====================
cells added by the edit           70                    70
old cone cells removed            61                    61
new loads moved off a tree root   (not done)            13
repair buffers                    2                     0
nets routed again                 219                   218
detailed routing                  738 s, 8 threads      930 s, 6 threads
router violations left            0                     0
flow check: setup / hold          +0.038 / +0.083 ns    +0.099 / +0.083 ns
================================= ===================== =====================

Both new flip-flops went into chains ahead of a flip-flop of the core clock whose chain neighbour also runs on it: ``u_input.clipped`` ahead of ``u_config.threshold_shadow[3]`` (6 um away) and ``u_config.input_clipped_flag`` ahead of ``gen_tracker[1].u_tracker.frequency[5]`` (18 um). Their clocks hang on leaves ``clknet_leaf_233_clk_regs`` and ``clknet_leaf_269_clk_regs``, each of which then drives eight flip-flops, and their resets on reset tree nets with seven loads before.

Trial 1 read setup at +0.038 ns after routing, against +0.100 ns for release 1.0, at ``ola_bank_0`` ``A_MEN``, 1.7 mm east of any new cell. The new cell that masks a held sample had been joined to the root net of the hold signal (``_073415_``), whose buffer tree reaches every SRAM enable, and its wire delayed the whole tree. Its repair also buffered ``spec_bank_a1.u_sram.read_data[12]``, a net the edit did not touch, whose antenna diode OpenROAD counts as a ninth load. So the stage now joins every new load on an existing net to the nearest net of that net's buffer tree with room for it (13 loads moved), and holds every net that the edit did not change during the repair (177 changed, 98,812 held). Run rev2 then needed no repair cell, and its setup came back to +0.099 ns in the flow's check.

Sign-off
--------

``signoff run signoff/jacksnipe_rev2.toml -j 8 --record`` on run rev2's layout (19:17 to 19:36)::

    PASS  equiv        6 of 6 items passed, 109 s
    PASS  bench        17 of 17 items passed, 154 s
    PASS  frozen       7 of 7 items passed, 260 s
    PASS  gatesim      24 of 24 items passed, 333 s
    PASS  electrical   37 of 37 items passed, 392 s
    PASS  slack        78 of 78 items passed, 405 s
    PASS  lvs          10 of 10 items passed, 827 s
    PASS  drc          3 of 3 items passed, 861 s
    PASS  ir           2 of 2 items passed, 921 s
    PASS  mutants      2 of 2 items passed, 921 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS jacksnipe_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/rev2_signoff.csv`` holds its recorded figures (``make rev2-record`` copies revision 2's rows of ``runs/signoff.csv``).

After these runs the ``strobe`` run of revision 2's testbench gained two cases: a full-scale sample on the last strobe before a missing one, and full scale on either strobe around an early strobe 2 to 5 cycles after the previous one, which must all count. Each was seen to fail on an RTL copy that loses such samples. ``signoff run signoff/jacksnipe_rev2.toml --only bench,gatesim,coverage,mutants`` with the extended testbench on run rev2's layout then passed all four checks (gate simulation of every run on the final netlist included).

The release run, ``signoff run signoff/jacksnipe_rev2.toml --release -j 8`` (20:16 to 20:36), ended ``SIGNOFF PASS jacksnipe_rev2: 31 passed``, with its record within 2% of the figures above. At a release only the design's own testbench counts: 27 of 30 mutants and 17 of 20 in control logic, the same six survivors as release 1.0's (``runs/mutants.rst``). A first try, run beside a second full sign-off, the views and CI, was killed by the kernel for want of memory (11 GB in one process) and is not counted. ``signoff run signoff/jacksnipe.toml -j 6`` on release 1.0's layout, with the settings now shared through ``signoff/jacksnipe.common.toml``, ended ``SIGNOFF PASS jacksnipe: 30 passed`` (``lock`` now judged as well).

``make views`` for revision 2 (``make view-set`` with revision 2's database): pin order passes (53 west, 42 east), abstract 95 + 2 pins, three timing models of 127 arc sets, netlist of 89,894 instances with no SPEF warning, func setup +0.103 ns in OpenSTA. Port groups at the slow corner: ``in_*`` +2.242 / +0.512 ns, ``out_*`` +2.232 / +0.556 ns, ``jtag_tdo`` +1.269 ns setup. The chain definition holds ``u_config.input_clipped_flag`` at position 185 of chain 1 and ``u_input.clipped`` at position 188 of chain 3. Release 1.0's views were written again with the reorganized Makefile and read back with no warning.

Sign-off's slack in the functional mode, worst of each corner (release 1.0 from run ``rel1``):

============= ============ ============ ============ ============
Corner        rel1 setup   rev2 setup   rel1 hold    rev2 hold
============= ============ ============ ============ ============
slow          +0.1028 ns   +0.1032 ns   +0.2115 ns   +0.2119 ns
typical       +1.1093 ns   +1.1101 ns   +0.1418 ns   +0.1421 ns
fast          +1.0299 ns   +1.0303 ns   +0.0881 ns   +0.0881 ns
============= ============ ============ ============ ============

Trial 1's layout had read +0.0383 ns setup at the slow corner in sign-off as well (run ``rev2_phys`` of ``signoff run --only logic,timing,layout,decks,project``), with every other slack item passing.

ECO budget
----------

The goals of ``signoff/jacksnipe_rev2.toml``, against sign-off's ``frozen`` figures:

================= ======= ====== ====================================================================
Figure            Bound   rev2   Derivation
================= ======= ====== ====================================================================
cells_added       300     70     the specification's bound for the ECO
cells_moved       0       0      no cell of release 1.0 moves
cells_resized     0       0      the repair touches only changed nets, and no size was needed there
cells_removed     61      61     the old cones of the three changed registers, as the edit leaves them
nets_rerouted     654     499    three times the 218 nets that the stage routes again: the detailed
                                 router also rips up and reroutes neighbours inside its search windows
================= ======= ====== ====================================================================

``[frozen]`` keeps ports, pins, pin order, outline, placement and the clock tree of release 1.0, except the two new flip-flops and the 61 removed cells, which it lists by name. Fill cells are removed and placed again by the stage, and sign-off counts none of them.

Own checks
----------

``make rev2-checks`` on run rev2's layout:

========================= ================================================================
Check                     Result
========================= ================================================================
hold cells, supply taps   701 cells, 11,447 um2 of 1,429,433 um2 (0.80%); five sources a rail
four-state reset          RESET PASS: 2,448 cycles and 36 output strobes, every output known
BIST power                workload 174.78 mW, BIST 135.54 mW (ratio 0.775), BIST POWER PASS
BIST fault testbench      both cases BENCH PASS on the final netlist, IDCODE 0x25A17001
floorplan                 8 of 8 items, utilization 52.9%
chains                    8 chains of 1087/1088/1087/1088/1087/1087/1087/1087 flops, spread
                          0.09%, 2 lockup latches, one at each change of clock
scan shift                all 8 chains passed on the final netlist
========================= ================================================================

Not run or open
---------------

- The layout was made from run ``rel1``'s database in that run's build folder. The clean-checkout ``make signoff`` came later, as run ``rel11``, and rebuilt the same layout (``runs/rel11.rst``).
- Synthesis maps the top level as one unit, so the read multiplexer's bit 3 came out restructured and was copied whole (35 cells), where a hand edit would need about 3.
- The clock leaves of the two new flip-flops were chosen by distance and fanout only; the skew that they add was judged by sign-off's ``clocks`` check, not by the tree builder.
