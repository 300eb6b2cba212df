Run fp2: placement groups that hold their logic
===============================================

In every earlier run the west zone stayed nearly empty although the front end's region covered it. Global placement keeps every cell that is not a member out of a region, and after flat synthesis only the registers keep their unit's name. The front end's group therefore held its 3,528 registers alone, and the 24,733 cells of their logic were pushed out of the west zone and column A's band. The registers sat at the region's edge, next to logic that spread east, and the routability estimate overflowed.

The floorplan script now adds to each group the logic cone that feeds its registers, traced back to the nearest register, macro or clock gate::

    Group front_end: 3528 named cells and 24733 cells of their input logic.
    Group bist: 34 named cells and 150 cells of their input logic.

The west zone was widened from 400 to 560 um for the front end, the east zone set to 120 um, and the columns spread over the rest of the length with gaps of 234 um (were 60 um, with 780 um left free at the east end). The same run carries the tracker's registered multiplier operands, which diverged in run ``fin2``. Global placement converged, after one reverted step::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0528757, HPWL increase: 30.0758%.
    [WARNING GPL-0999] Revert to iter:  989 overflow: 0.194 HPWL: 4477203251
    [INFO GPL-0042] Number of overflowed tiles: 5741 (7.23%)

Timing is at the slow corner with placement parasitics and ideal clocks, after the placement repair stage.

==================================== =============== ===============
Figure                               fin1            fp2
==================================== =============== ===============
overflowed tiles (global placement)  44.4%           7.2%
legalized HPWL                       8.30 m          4.99 m
func and mbist WNS                   -1.032 ns       -0.908 ns
func and mbist TNS                   -73.2 ns        -9.8 ns
shift and capture WNS                +0.118 ns       +0.241 ns
hold, before the clock tree          -0.570 ns       -0.534 ns
cell area after repair               1,367,766 um2   1,269,861 um2
==================================== =============== ===============

All 20 violating endpoints are in ``gen_tracker[1].u_tracker``. The worst path runs from ``chirp_increment[1]`` through the 32-bit state adder into ``chirp_state[31]`` (arrival 7.276 ns, required 6.367 ns), 36 cells deep. The notch sections no longer miss.

The synthesis script maps each unit with ABC without a delay target, so ABC recovers area on every path up to the depth of the unit's deepest cone and leaves the state adders as deep as the multiplier. The next run gives ABC a target below the period.
