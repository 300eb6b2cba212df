# kit views of one corner (CORNER=slow|fast|typ) and the database DATABASE
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C} typ {typ_1p20V_25C typ_1p20V_25C}}
lassign [dict get $corner_names $corner] cell_corner sram_corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(VIEWS)/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_corner.lib
read_db $::env(DATABASE)
