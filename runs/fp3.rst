Run fp3: smaller BIST box, and a delay target that ABC ignored
==============================================================

Run ``fp3`` repeated ``fp2`` with two changes. The BIST controller's box shrank from 200 um by the height of the central band to 100 by 100 um, because global placement keeps every other cell out of it and ``fp2`` showed a 200 um wide empty column between columns B and C. The synthesis script also passed ABC a delay target (``-D 5200``) so that it would stop recovering area on paths shorter than each unit's deepest cone.

The target had no effect. Yosys substitutes it only into an ABC script that contains ``{D}``, and the platform's area script has none. The netlist of ``fp3`` has the same 72,488 cells and 1,793,280 um2 as that of ``fp2``. A script of its own with ``map -D``, ``upsize -D`` and ``dnsize -D`` gave the same mapping of one tracker for targets of 3.5, 6.9 and 20 ns (57,779 um2 and 5.57 ns in ABC's own estimate each time), so the change was removed.

The gain therefore comes from the placement alone:

==================================== =============== ===============
Figure                               fp2             fp3
==================================== =============== ===============
overflowed tiles (global placement)  7.2%            6.5%
func and mbist WNS                   -0.908 ns       -0.513 ns
func and mbist TNS                   -9.8 ns         -1.7 ns
shift and capture WNS                +0.241 ns       +0.241 ns
hold, before the clock tree          -0.534 ns       -0.583 ns
==================================== =============== ===============

Worst slack by unit in ``fp3``: ``gen_tracker[1]`` -0.513 ns, ``u_notch_1`` +0.006, ``in_bank_*`` +0.187, ``u_excision`` +0.177, ``u_notch_0`` +0.309, ``gen_tracker[0]`` +0.809. Every miss lies in the propagation of ``frequency`` and ``phase_state``. The select ``correct`` drives 64 multiplexer inputs ahead of the 32-bit adders, through three buffer levels (0.7 ns), so the next change gives each register one adder for the propagation step and one for the correction and selects between the sums.
