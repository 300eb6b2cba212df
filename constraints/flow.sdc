# scan controls in the flow
# The flow leaves scan_mode and scan_en free, so that shift paths get hold repair. Both are judged
# at sign-off in the shift and capture modes, where every clock comes from the tester at 40 ns.
# scan_mode is static in every mode, so its paths through the reset bypass get no setup repair at
# the core clock's speed. scan_en stays timed at that speed into the core, which keeps its buffer
# tree shallow, but not into the ring and TAP domains, whose clocks never run with it at speed.
set_false_path -setup -from [get_ports scan_mode] ;# static in every mode
set_false_path -setup -from [get_ports scan_en] -to [get_clocks {ring_clk jtag_tck}] ;# shifts only at 40 ns
# The chain inputs feed only scan data pins. Chain 0 starts in the ring domain, and run fp10's
# repair at global route stalled on that path (-0.611 ns) ahead of every functional one.
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks {ring_clk jtag_tck}] ;# shifts only at 40 ns

# fanout
# The cell library's fanout limit of 8, which sign-off holds every net to, reaches the flow's repair
# only when it is set here (run fp9 ended with placement buffers driving up to 21 loads).
set_max_fanout 8 [current_design]
