# normal operation
set_case_analysis 0 [get_ports scan_mode] ;# scan mode is off outside the tester
set_case_analysis 0 [get_ports scan_en] ;# no shift outside the tester
# The chain inputs reach only the scan data pins of the chains' first flops, which scan_en = 0
# deselects. Without this, chain 0's input is timed as a crossing into the ring domain, whose flops
# lead that chain.
set_case_analysis 0 [get_ports {scan_in[*]}] ;# chain inputs are held low outside the tester
