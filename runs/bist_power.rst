BIST power against the workload
===============================

``scripts/bist_power.sh`` simulates the top-level testbench on the netlist of a database with the kit's SRAM model, dumps the activity of one 768-cycle window of the ``workload`` run (hop 24, notches and excision active) and one of the ``mbist`` run (cycles 586 to 1,354 of the March run), and gives each to OpenROAD's power analysis at the typical corner. Each window is checked before it is used: the workload window must hold exactly 128 outputs and no BIST access, and the BIST window no output and at least 5 x 767 BIST accesses.

The first run used the placed database of run ``fin1`` (placement parasitics, ideal clocks, so the clock tree's power is missing from both figures)::

    POWER WINDOW workload PASS   (from 149401.530 ns, 768 cycles, 128 outputs, 4416 memory accesses, 0 of them BIST)
    POWER WINDOW mbist PASS      (from 43790.234 ns, 768 cycles, 0 outputs, 3839 memory accesses, 3839 of them BIST)
    workload: 297478 of 297478 pins annotated (1.000)
    mbist: 297478 of 297478 pins annotated (1.000)
    workload 142.38 mW, bist 88.71 mW, ratio 0.623
    BIST POWER PASS

============== ============= ==========
Group          Workload (mW) BIST (mW)
============== ============= ==========
SRAMs          36.49         43.68
Sequential     58.39         41.80
Combinational  47.29         2.61
Clock gates    0.21          0.62
Total          142.38        88.71
============== ============= ==========

BIST power stays below the workload's, as design-review finding DR-5 requires, but only because the data path is idle during BIST: the five SRAMs that run at once draw 43.7 mW, more than the 36.5 mW of all fifteen under the workload. The SRAM figures rest on the kit's typical view and are estimates. The tool weights read and write energy by pin duty as if the pins were independent, which biases both windows alike.

A window placed past the end of the March run (``BIST_OFFSET=1500``) makes the check fail, as it must::

    POWER WINDOW mbist FAIL: not inside the March run
    BIST POWER FAIL

The comparison of the two figures has not itself been seen to fail, because the window check catches a misplaced window first.
