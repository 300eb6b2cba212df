# usage: DATABASE=6_final.odb CORNER=slow|fast|typ VIEWS=build/jacksnipe/views OUTPUT=DIR [ABSTRACT=1]
#   openroad -exit scripts/timing_model.tcl
# One corner a session: with several corners loaded, the fast model takes the slow clock-to-output.
source [file dirname [info script]]/read_corner.tcl
set output $::env(OUTPUT)
set capacitance_factor [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]

# parasitics of this corner, as sign-off forms them
source [file dirname [info script]]/../flow/eco_parasitics.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $capacitance_factor -gndc_factor $capacitance_factor
write_spef $output/jacksnipe_$corner.spef
read_spef $output/jacksnipe_$corner.spef

# functional clocks and case analysis
# Port drive, loads and budgets stay out, because the model would carry the driving cell's delay
# into every arc. Derating is left to the chip's own analysis.
read_sdc [file dirname [info script]]/../constraints/clocks.sdc
read_sdc [file dirname [info script]]/../constraints/func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name jacksnipe_$corner -cell_name jacksnipe $output/jacksnipe_$corner.lib

# abstract and netlist
# The netlist keeps the antenna diodes, which the SPEF loads, and leaves out only the fill.
if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $output/jacksnipe.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $output/jacksnipe.v
}
