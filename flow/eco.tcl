# Post-route repair on extracted parasitics
#
# Reads the routed database of the base flow (copied to 5_eco_source.odb by the Makefile), extracts
# it, and repairs slew, load, setup and hold at both corners with those parasitics. Placement and
# global-route estimates under-read the long wires at the SRAM data pins and on the FFT datapath,
# so the last misses of a routed layout show only here. Only new and resized cells move. Writes 6_1_fill.odb of this flow variant, from
# which the stock final report and GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_source.odb 5_eco_source.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_eco_source.spef

define_process_corner -ext_model_index 0 X
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report {stage} {
  puts "ECO $stage"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Placement and pins of every cell, and the pins of every net, before the repair: a net is touched
# when one of its pins belongs to a new, resized or moved cell, or when its pins changed.
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

eco_extract $spef
eco_report "before repair"

set before [eco_snapshot]
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_pins [$net getName] [eco_net_pins $net]
}

remove_fillers
global_route -start_incremental

# slew and load on extracted parasitics
# repair_design sizes new nets by wire-load models here (EST-0027), and in run fp10's layout it left
# the SRAM data-pin slews and A_DOUT loads as they were. So every pin that misses a slew or load
# limit with the extracted wires gets a buffer of its own beside it: a load pin that sees too slow a
# transition is driven by a buffer at the pin, and an output with too much load, or too slow a
# transition of its own, drives only a buffer at the output, which takes over all its loads.
proc eco_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      if {$name ni $pins} { lappend pins $name }
    }
  }
  return $pins
}

# SRAM input pins whose transition comes within 20% of their limit at the slow corner. Sign-off
# also holds them to the typical corner's limit, which is 0.8 times the slow one.
proc eco_slow_macro_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > 0.8 * 0.595} { lappend pins [get_full_name $pin] }
    }
  }
  return $pins
}

proc eco_buffer_pins {buffer} {
  set block [ord::get_db_block]
  set count 0
  set done {}
  set names [eco_violators]
  foreach name [eco_slow_macro_inputs] {
    if {$name ni $names} { lappend names $name }
  }
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    # the clock tree keeps its own buffers
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set location [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
    set x [ord::dbu_to_microns [lindex $location 0]]
    set y [ord::dbu_to_microns [lindex $location 1]]
    if {[get_property $pin direction] eq "output"} {
      set net_name [get_full_name $net]
      if {$net_name in $done} continue
      lappend done $net_name
      set loads {}
      foreach load [get_pins -of_objects $net] {
        if {[get_property $load direction] eq "input"} { lappend loads $load }
      }
      if {![llength $loads]} continue
    } else {
      set loads [list $pin]
    }
    insert_buffer -buffer_cell $buffer -load_pins $loads -buffer_name eco_buffer_$count \
      -net_name eco_net_$count -location [list $x $y]
    incr count
  }
  return $count
}

puts "ECO: [eco_buffer_pins sg13g2_buf_4] buffers at pins that miss a slew or load limit"

# slew, load and fanout, inside the Liberty limits by SLEW_MARGIN and CAP_MARGIN where set
repair_design_helper

# setup, then hold at both corners with HOLD_SLACK_MARGIN
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets to route again
set changed_cells 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
    dict set dirty $name 1
  }
}
puts "ECO: $changed_cells cells new, resized or moved; [dict size $dirty] nets touched"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The detailed router misreads its own wires at off-track pin access points when it reads a routed
# database back (DRT-1010, "unsupported non-orthogonal wire", on untouched SRAM and port nets).
# So every signal wire is removed and all nets are routed again inside their global-route guides,
# which the incremental global route has renewed for the touched nets.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "ECO: $removed signal routes removed"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 945 "The ECO left nets unrouted."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Written before the extraction below, which drops the router's patch shapes from the wires (run
# fp12's repaired layout, written after it, failed sign-off's routing check with 16,474 Metal2
# minimum-area markers).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

eco_extract $spef
eco_report "after repair"
report_design_area
