# Timing and electrical figures of a repaired layout, on sign-off's parasitics for each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(JACKSNIPE_FLOW)/eco_parasitics.tcl

eco_extract 6_check
eco_report "final layout"
report_design_area
