# usage: DATABASE=4_cts.odb CORNER=slow|fast|typ VIEWS=build/jacksnipe/views [SPEF=CORNER.spef]
#   openroad -exit scripts/clock_report.tcl
source [file dirname [info script]]/read_corner.tcl
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/clocks.sdc
read_sdc [file dirname [info script]]/../constraints/interface.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
source [file dirname [info script]]/../flow/clock_lead.tcl
puts "corner $corner"

# sram clock lead
report_sram_clock_lead [sram_clock_lead]

# skew and insertion delay
# report_clock_skew counts the SRAM clock pins, whose lead is intended, so the register spread
# above is the skew to read.
report_clock_skew -setup -digits 3
foreach clock {clk ring_clk jtag_tck} {
  report_clock_latency -clocks $clock -digits 3
}

# clock pin slew at the registers and SRAM pins
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
foreach kind {register sram} {
  set worst($kind) {0.0 none}
  set over($kind) 0
}
foreach pin [sta::all_registers -clock_pins] {
  set kind [expr {[get_full_name [$pin instance]] in $macros ? "sram" : "register"}]
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $worst($kind) 0]} { set worst($kind) [list $slew [get_full_name $pin]] }
  if {$slew > 0.150} { incr over($kind) }
}
foreach kind {register sram} {
  puts [format "%s clock pin slew at most %.3f ns (%s), %d pins over 0.150 ns" \
    $kind {*}$worst($kind) $over($kind)]
}

# hold at the SRAM inputs
set worst_hold 1e9
foreach name $macros {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst_hold} { set worst_hold $slack }
  }
}
puts [format "SRAM input hold slack at least %.3f ns" $worst_hold]
