# memory test, on the functional clocks
set_case_analysis 0 [get_ports scan_mode] ;# scan mode is off during memory test
set_case_analysis 0 [get_ports scan_en] ;# no shift during memory test

# The BIST enable registers (the controller's bus stage and each collar's pin register) are held
# set, so the memories' BIST ports and the compare logic are timed as in a run.
set_case_analysis 1 [get_pins {u_mbist.bus_enable*/Q *.pin_enable*/Q}] ;# BIST enable register output
# The chain inputs reach only the scan data pins of the chains' first flops, which scan_en = 0
# deselects. Without this, chain 0's input is timed as a crossing into the ring domain, whose flops
# lead that chain.
set_case_analysis 0 [get_ports {scan_in[*]}] ;# chain inputs are held low outside the tester
