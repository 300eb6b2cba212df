Run fp11: repair margins, stopped at global route
=================================================

Run ``fp11`` took the frozen RTL from synthesis towards GDS with ``make final`` on eight threads, with three changes against ``fp10``: the TopVia1 fix in the grid step (``flow/pdn_vias.tcl``), the flow's false path for setup from ``scan_in`` into the ring and TAP domains, and a slew and capacitance margin of 20% for every ``repair_design`` of the flow (``SLEW_MARGIN`` and ``CAP_MARGIN``). It stopped at global route.

Why the margins: the flow's final report of ``fp10`` kept 66 slew and 48 capacitance violations, most at SRAM ``A_DIN`` and ``A_DOUT`` pins, whose long wires the placement parasitics under-read. A margin makes the placement repair buffer such nets before their extracted load is known.

What happened
-------------

Synthesis, floorplan and global placement are the same as ``fp10``'s (75,763 cells; global placement's repair found the same 565 slew and 210 capacitance violations and inserted the same 9,034 buffers). From the resize step on the margins took effect::

    resize step       fp10: 354 buffers in 304 nets       fp11: 453 buffers in 338 nets
    placement repair  fp10: 1,966 buffers, 1,141 resized  fp11: 3,169 buffers, 2,203 resized
    after the tree    fp10: 2,147,677 um2, 289 hold buffers    fp11: 2,169,913 um2, 383 hold buffers

Placed timing met the core clock in every mode (WNS +0.095 ns, TNS 0, slow corner, placement parasitics). The SRAM clock lead after the tree, with one delay stage ahead of the register root::

    lead  slow against the mean 1.003 to 1.062 ns, against the earliest register 0.659 to 0.718 ns
    lead  fast against the mean 0.484 to 0.534 ns, against the earliest register 0.309 to 0.359 ns

Global route ran its 30 extra iterations and stopped (7 min 4 s)::

    Metal3          536756        283903           52.89%             1 /  0 /  1
    Metal5          828254        242464           29.27%             1 /  0 /  1
    Total          2481218        798407           32.18%             2 /  0 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names four global-route cells, each one track over, at x = 749 to 756 um and y = 778 to 835 um: the channel between the input-bank SRAMs ``in_bank_1`` (top edge at 782 um) and ``in_bank_0`` (pins on its lower edge at 843 um), where the first input bank's write data, address and BIST nets enter. ``fp10`` routed the same channel with no overflow; the 1,200 extra buffers of the margins crowded it.

What followed
-------------

The margins were taken out of ``flow/config.mk``. Slew and load at the SRAM pins are repaired instead after routing, on extracted parasitics, by the post-route repair stage (``flow/eco.tcl``), where the wires are known and nothing is guessed. Run ``fp12`` restarted from global placement without the margins.
