Run rel1: clean-checkout make signoff and release 1.0
=====================================================

Run ``rel1`` is ``make NUM_CORES=8 signoff`` in a fresh clone of commit ``e010367``, outside the working tree and without any earlier build, from 08:53 to 13:01 (4 h 7 min), exit 0. It rebuilt the design from synthesis to the GDS of the post-route repair's second round, ran the whole ``signoff run`` and then the project's own checks. The release run, ``make views`` and the BIST fault testbench on the final netlist then ran on this layout from a clone of commit ``4fec1fd``. The commits between the two change only the testbench (``runs/mutants.rst``), the view and check scripts, the Makefile's ``views``, ``bist-fault`` and ``layout-picture`` targets and the documents, none of the flow's inputs.

Flow
----

================================= =========== ===============================================
Stage                             Finished    Figures
================================= =========== ===============================================
synthesis                         08:54       netlist equal to ``fp12``'s apart from source paths
placement and repair              09:09       placed func setup +0.104 ns
clock tree                        09:14
global route                      09:32       7,173,352 um, no overflow
detailed route                    10:12       40 min 7 s, 0 violations
antenna rounds, fill, GDS         10:43       23, 1, 1, 1 and 0 nets; flow report WNS -0.19 ns, TNS -2.78 ns
repair round 1 and its check      11:38       3,445 cells, 4,756 nets; check: setup -0.095 ns, hold +0.065 ns
repair round 2 and its check      12:05       77 cells, 153 nets; check: setup +0.100 ns, hold +0.083 ns
report and GDS                    12:09
================================= =========== ===============================================

Every repair figure equals ``fp15``'s, and the final DEF (``eco2/6_final.def``) is the same as ``fp15``'s line for line apart from its header, so the committed flow rebuilds the signed-off layout exactly on eight threads. Detailed routing took 40 min here against 1 h 14 min in ``fp12``, which shared the machine. The SRAM clock lead is 0.992 to 1.060 ns at the slow corner and 0.474 to 0.532 ns at the fast one (``make final-report``).

Sign-off
--------

The whole ``signoff run signoff/jacksnipe.toml`` of ``make signoff`` (12:14, 21 min, with the other runs below sharing the machine)::

    PASS  gatesim      24 of 24 items passed, 426 s
    PASS  mutants      2 of 2 items passed, 614 s
    PASS  slack        78 of 78 items passed, 651 s
    PASS  clocks       44 of 44 items passed, 827 s
    PASS  ir           2 of 2 items passed, 1100 s
    PASS  lvs          10 of 10 items passed, 1240 s
    PASS  drc          3 of 3 items passed, 1272 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS jacksnipe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run, ``signoff run signoff/jacksnipe.toml --release -j 6`` with commit ``4fec1fd`` (12:09 to 12:40), applies the release bars, under which only the design's own testbench counts for coverage and mutants and the kit's extra DRC decks are left out for a design of over 10,000 cells::

    PASS  bench        17 of 17 items passed, 114 s
    PASS  gatesim      24 of 24 items passed, 1388 s
    PASS  mutants      2 of 2 items passed, 1622 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.10276 hold_slack_ns=0.088124 ...
    SIGNOFF PASS jacksnipe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable because the clone has no copy of the locked limits beside it, as in CI. Its figures: setup +0.103 ns (func and mbist, slow), hold +0.088 ns (fast), shift setup +1.265 ns and hold +0.100 ns, 0.73% IR drop (8.8 mV), 170.2 mW, 1,429,199 um2 of cells, 52.9% utilization, 5.46 m of wire, 99.6% of lines and 92.6% of branches, mutants 27 of 30 and 17 of 20 by the design's own testbench. Every figure equals ``fp15``'s, so ``runs/signoff.csv`` was not written again.

Own checks
----------

``make signoff`` ran them after the sign-off run, and all passed::

    ok   hold_cell_area  701 cells, 11447 um2 of 1429199 um2 (0.80%), limit 10%
    ok   taps VDD        five sources on its TopMetal1 pins, 153 pin shapes
    RESET PASS: 2448 cycles and 36 output strobes, every output known
    workload 174.74 mW, bist 135.49 mW, ratio 0.775
    BIST POWER PASS
    check_floorplan: all 8 items passed
    ok   lengths   8 chains of 1087/1087/1087/1087/1087/1087/1087/1087 flops, spread 0.00% of the longest, limit 1%
    scan shift: all 8 chains passed

``make bist-fault`` (12:41 to 12:57, with commit ``4fec1fd``) ran the BIST fault testbench on the final netlist with the stuck-bit SRAM model in place of the kit's. Both cases read the failing macros and their first failing addresses through the TAP::

    run '+fault_memory=all +fault_address=5 +fault_bit=9 +fault_value=1'
    BENCH PASS
    run '+fault_memory=spec_bank_a2 +fault_address=37 +fault_bit=5 +fault_value=0'
    stuck bit 5 at 0 of word 37 in jacksnipe_bist_fault_tb.dut.spec_bank_a2.u_sram.u_macro.unnamedblk1
    BENCH PASS
    BIST FAULT PASS

On ``fp15``'s netlist the same script failed, as it must, with a copy of the testbench that expects each first failing address plus one.

Views
-----

``make views`` (12:10 to 12:15, four threads) wrote every view of ``doc/integration.rst`` and read each back::

    pin order: pass, the layout follows .../flow/pins.tcl
    abstract: jacksnipe, 4592.70 x 918.54 um, 95 signal pins, 2 supply pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    timing model slow: 105 pins, 127 arc sets
    timing model fast: 105 pins, 127 arc sets
    timing model typ: 105 pins, 127 arc sets
    read views: pass
    netlist: 89884 instances, 98980 nets, 95 ports
    Found 0 partially unannotated drivers.
    worst slack max 0.103

OpenSTA's functional setup slack on the hand-off netlist, slow SPEF and functional SDC equals sign-off's (+0.103 ns). The 8,971 unannotated drivers are unconnected outputs (``Q_N`` of the flops, the clock tree's load cells), which have no net. The port groups at the slow corner:

================== ============ ============
Ports              Setup (ns)   Hold (ns)
================== ============ ============
``in_*``           +2.242       +0.512
``ring_in_*``      +24.887      +0.862
``jtag_tms/tdi``   +18.898      +0.729
``out_*``          +2.232       +0.556
``ring_out_*``     +22.003      +2.656
``jtag_tdo``       +1.270       +19.491
================== ============ ============

Read and not read: the abstract and the three timing models in OpenROAD, the netlist with the kit's slow Liberty, the slow SPEF and the functional SDC in OpenSTA. The fast and typical SPEFs, the other three SDCs, the GDS and the chain and pin files were written and not read by another tool. The same views were first tried on ``fp15``'s layout, where a model with its timing groups removed failed the read-back and the netlist written without antenna diodes gave 1,091 SPEF warnings, which the step now fails on.

Not run
-------

The kit's extra DRC decks (release scope), the density rules, and ``make signoff`` on commit ``4fec1fd`` itself, which would rebuild the same layout.
