# Parasitics as sign-off takes them: nominal resistance, and capacitance scaled by 1.12 at the slow
# corner and 0.88 at the fast one (the C_UNIT of sign-off's SPEF for each corner). The kit's
# technology LEF leaves Via3 without a resistance, which sign-off sets to 20 ohms like Via1, Via2 and
# Via4. On run fp13's layout these parasitics read the FFT setup path and the worst hold pin within
# 0.1 ps of sign-off, where the nominal extraction had read setup 0.28 ns better.
[[ord::get_db_tech] findLayer Via3] setResistance 20.0
define_process_corner -ext_model_index 0 X
proc eco_extract {prefix} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set spef $::env(RESULTS_DIR)/${prefix}_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

proc eco_report {stage} {
  puts "ECO $stage"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  # worst endpoints, setup at the slow corner and hold at the fast one
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 4
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 4
}
