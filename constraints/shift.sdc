# scan shift
set_case_analysis 1 [get_ports scan_mode] ;# tester holds scan mode
set_case_analysis 1 [get_ports scan_en] ;# chains shift on every test clock

# While scan_en is 1 every scan flop loads its scan input: the Liberty next state of sg13g2_sdfrbp
# is SCE ? SCD : D, and SCE is held at 1 by the case analysis above. Nothing that arrives at a D
# pin is sampled in this mode, so paths from registers to D pins carry no hold requirement here.
# The scan shift simulation on the final netlist (make scan-shift) holds scan_en at 1 and checks at
# every scan_out the pattern shifted in, whatever the D pins see meanwhile. Input ports keep their
# hold checks, as every clocked port does, and scan inputs (SCD), lockup latches, SRAM pins and all
# setup checks stay timed.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp_*"] -filter "name == D"] ;# D not selected while scan_en is 1
