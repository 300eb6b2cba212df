# Clock arrival at the register and SRAM clock pins, in ns, for each corner:
# {corner {registers {min mean max} sram {min max}}}. Each arrival is midway between early and
# late, as the port budgets count it.
proc sram_clock_lead {} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set register_found {}
  dict for {pin corners} $registers {
    dict for {corner time} $corners { dict lappend register_found $corner [expr {$time * 1e9}] }
  }
  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_pins {*}[get_pins [list "[$inst getName]/A_CLK" "[$inst getName]/A_BIST_CLK"]]
    }
  }
  set sram_found {}
  foreach pin $sram_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner time} [dict get $rising clk] { dict lappend sram_found $corner [expr {$time * 1e9}] }
  }
  set summary {}
  dict for {corner register_times} $register_found {
    set sram_times [dict get $sram_found $corner]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    dict set summary $corner registers [list [tcl::mathfunc::min {*}$register_times] $mean [tcl::mathfunc::max {*}$register_times]]
    dict set summary $corner sram [list [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    dict set summary $corner count [llength $sram_times]
  }
  return $summary
}

proc report_sram_clock_lead {summary} {
  dict for {corner figures} $summary {
    lassign [dict get $figures registers] first mean last
    lassign [dict get $figures sram] early late
    puts [format "clock %-4s registers %.3f to %.3f, mean %.3f ns; %d SRAM pins %.3f to %.3f ns" \
      $corner $first $last $mean [dict get $figures count] $early $late]
    puts [format "lead  %-4s against the mean %.3f to %.3f ns, against the earliest register %.3f to %.3f ns" \
      $corner [expr {$mean - $late}] [expr {$mean - $early}] [expr {$first - $late}] [expr {$first - $early}]]
  }
}
