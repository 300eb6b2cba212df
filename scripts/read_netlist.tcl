# usage: HANDOFF=DIR VIEWS=build/jacksnipe/views sta -exit scripts/read_netlist.tcl
# Links the final netlist against the kit's slow Liberty and times it on the hand-off SPEF and the
# functional SDC, as a chip's own analysis starts.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handoff $::env(HANDOFF)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(VIEWS)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $handoff/jacksnipe.v
link_design jacksnipe
read_spef $handoff/jacksnipe_slow.spef
read_sdc $handoff/jacksnipe_func.sdc
set_propagated_clock [all_clocks]

puts "netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"
report_parasitic_annotation
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -format end -group_path_count 3 -digits 3

# port budgets, setup and hold
foreach {ports from} {{in_*} 1 {ring_in_*} 1 {jtag_tms jtag_tdi} 1 {out_*} 0 {ring_out_*} 0 {jtag_tdo} 0} {
  set direction [expr {$from ? "-from" : "-to"}]
  foreach delay {max min} {
    set path [find_timing_paths $direction [get_ports $ports] -path_delay $delay]
    puts [format "port budget %-20s %s slack %.3f" $ports $delay [get_property $path slack]]
  }
}
