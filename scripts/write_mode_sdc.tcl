# usage: DATABASE=6_final.odb VIEWS=... MODE=func MODE_SDC="..." OUTPUT=jacksnipe_func.sdc openroad -exit scripts/write_mode_sdc.tcl
# Writes one mode's constraints with the port budgets resolved against the final clock tree.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(VIEWS)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(DATABASE)

set ::clock_tree_built 1
foreach file $::env(MODE_SDC) {
  read_sdc $file
}
write_sdc -no_timestamp $::env(OUTPUT)
