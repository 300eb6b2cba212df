Run rel11: clean-checkout make signoff of both revisions, release 1.1
=====================================================================

Run ``rel11`` is ``make NUM_CORES=8 signoff`` in a fresh clone of commit ``20b7794``, outside the working tree, with an empty ``build/`` and no locked limits beside it, from 21:17 to 01:48 (4 h 31 min), exit 0. It rebuilt release 1.0 from synthesis to the GDS of the post-route repair's second round, then revision 2: the synthesis of the patched sources, the edit derived again and compared with ``eco/rev2_edit.tcl``, the ECO stage, its check, the final report and the GDS. It then ran the whole ``signoff run`` and the project's own checks on each revision's final layout.

Flow
----

================================= =========== ===============================================
Stage                             Finished    Figures
================================= =========== ===============================================
synthesis                         21:18
placement and repair              21:30
clock tree                        21:34
global route                      21:45
detailed route, antenna rounds    22:37       main pass 26 min, antenna rounds down to 0 nets
fill, report, GDS                 22:42
repair round 1 and its check      23:18
repair round 2 and its check      23:35
release 1.0 report and GDS        23:40       2 h 23 min from the start
revision 2 synthesis              23:43
edit (``make rev2-edit``)         23:43       ``cmp`` equal to ``eco/rev2_edit.tcl``
ECO stage and its check           23:58       70 added, 61 removed, 218 nets routed again
revision 2 report and GDS         00:03
================================= =========== ===============================================

Release 1.0's final DEF (``eco2/6_final.def``) is the same as run ``rel1``'s line for line apart from its header, and so is revision 2's (``rev2/6_final.def``) against run ``rev2``'s. Revision 2's synthesis differs from run ``rev2``'s only in its source paths. The flow therefore rebuilds both signed-off layouts exactly on eight threads. Detailed routing took 26 min here against 40 min in run ``rel1``, which shared the machine, and the whole of release 1.0 took 2 h 23 min against 3 h 16 min.

Sign-off
--------

``signoff run signoff/jacksnipe.toml`` (00:03 to 00:18)::

    PASS  bench        17 of 17 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  gatesim      24 of 24 items passed, 228 s
    PASS  mutants      2 of 2 items passed, 269 s
    PASS  slack        78 of 78 items passed, 348 s
    PASS  ir           2 of 2 items passed, 735 s
    PASS  lvs          10 of 10 items passed, 861 s
    PASS  drc          3 of 3 items passed, 876 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=170.22 period_ns=6.944 setup_slack_ns=0.10276 hold_slack_ns=0.088124 ...
    SIGNOFF PASS jacksnipe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/jacksnipe_rev2.toml`` (00:54 to 01:11, beside the release run below)::

    PASS  bench        17 of 17 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  gatesim      24 of 24 items passed, 367 s
    PASS  frozen       7 of 7 items passed, 388 s
    PASS  slack        78 of 78 items passed, 449 s
    PASS  ir           2 of 2 items passed, 952 s
    PASS  lvs          10 of 10 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1039 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=170.27 period_ns=6.944 setup_slack_ns=0.1032 hold_slack_ns=0.088147 ...
    SIGNOFF PASS jacksnipe_rev2: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable because the clone has no copy of the locked limits beside it, as in CI. Every figure equals run ``rel1``'s and run ``rev2``'s, and ``record`` passed in both, so ``runs/signoff.csv`` and ``runs/rev2_signoff.csv`` were not written again. ``frozen`` counts 70 cells added, 61 removed, 0 resized, 0 moved and 499 nets rerouted, against bounds of 300, 61, 0, 0 and 654.

The release run of revision 2, ``signoff run signoff/jacksnipe_rev2.toml --release -j 6 --out build/signoff/rev2_release``, ran on this layout from 00:43 to 01:10, beside the end of ``make signoff``::

    PASS  equiv        6 of 6 items passed, 173 s
    PASS  bench        17 of 17 items passed, 180 s
    PASS  frozen       7 of 7 items passed, 295 s
    PASS  coverage     3 of 3 items passed, 400 s
    PASS  gatesim      24 of 24 items passed, 1096 s
    PASS  slack        78 of 78 items passed, 1111 s
    PASS  mutants      2 of 2 items passed, 1384 s
    PASS  lvs          10 of 10 items passed, 1436 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS jacksnipe_rev2: 30 passed; not applicable: lock, rebuilt, levels, faults

Coverage was 99.6% of lines and 92.6% of branches, and the design's own testbench caught 27 of 30 mutants and 17 of 20 in control logic, the six survivors of ``runs/mutants.rst``. The two sign-off runs side by side took about 40 GB, so the release run's processes were given an out-of-memory score of 1000 to spare ``make signoff``; nothing was killed.

Own checks
----------

``make own-checks`` on release 1.0's layout and ``make rev2-checks`` on revision 2's, both within ``make signoff``:

========================= =================================== ===================================
Check                     Release 1.0                         Revision 2
========================= =================================== ===================================
hold cells                701 cells, 11,447 of 1,429,199 um2  701 cells, 11,447 of 1,429,433 um2
                          (0.80%)                             (0.80%)
supply taps               five sources a rail                 five sources a rail
four-state reset          RESET PASS, 2,448 cycles            RESET PASS, 2,448 cycles
BIST power                174.74 / 135.49 mW, PASS            174.78 / 135.54 mW, PASS
BIST fault testbench      both cases PASS, IDCODE 0x15A17001  both cases PASS, IDCODE 0x25A17001
floorplan                 8 of 8 items                        8 of 8 items
chains                    8 x 1,087 flops, spread 0.00%,      1,087 or 1,088 flops, spread 0.09%,
                          2 lockup latches                    2 lockup latches
scan shift                all 8 chains passed                 all 8 chains passed
========================= =================================== ===================================

Views
-----

``make views`` in the same clone after ``make signoff`` (01:49 to 01:57) wrote both revisions' views and read each back. Each timing model comes from a session with one corner loaded, and the fast model's clock-to-output stays the fast corner's (``out_valid`` rise 1.85 ns, against 2.67 ns typical and 4.17 ns slow)::

    pin order: pass, the layout follows .../flow/pins.tcl
    abstract: jacksnipe, 4592.70 x 918.54 um, 95 signal pins, 2 supply pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    timing model slow: 105 pins, 127 arc sets
    read views: pass
    netlist: 89884 instances, 98980 nets, 95 ports
    Found 0 partially unannotated drivers.
    worst slack max 0.103

Revision 2's netlist has 89,894 instances and 98,989 nets, with the same results otherwise.

Not run
-------

The kit's extra DRC decks and the density rules were not run, as for release 1.0. The BIST fault testbench and the scan shift simulation ran within ``make signoff``, and nothing else was run on these layouts.
