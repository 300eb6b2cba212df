# Post-route repair on extracted parasitics
#
# Reads a routed database (copied to 5_eco_source.odb by the Makefile), extracts it, and repairs
# slew, load, setup and hold at both corners with those parasitics. Placement and global-route
# estimates under-read the long wires at the SRAM data pins and on the FFT datapath, so the last
# misses of a routed layout show only here. Only new, resized and moved cells move. Round 1 reads
# the base flow's layout and routes every net again; round 2 (ECO_ROUND = 2) reads round 1's
# layout and routes only the nets that it touches. Round 3 recovers area on round 2's layout and
# repairs nothing. Writes 6_1_fill.odb of its flow variant.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_source.odb 5_eco_source.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set round [expr {[env_var_exists_and_non_empty ECO_ROUND] ? $::env(ECO_ROUND) : 1}]
puts "ECO: round $round"

source $::env(JACKSNIPE_FLOW)/eco_parasitics.tcl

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

# Round 2 reads the parasitics that flow/eco_check.tcl extracted from round 1's layout in a session
# of its own. Extraction reorders the wires of the database in memory, and the detailed router then
# stops on them (DRT-1010, "unsupported non-orthogonal wire", on untouched nets in run fp14's first
# try of round 2).
if {[env_var_exists_and_non_empty ECO_PARASITICS]} {
  set parasitics $::env(ECO_PARASITICS)
} else {
  eco_extract 5_eco
  set parasitics $::env(RESULTS_DIR)/5_eco
}
proc eco_read_parasitics {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
eco_read_parasitics $parasitics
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

proc eco_buffer_pins {buffer extra} {
  set block [ord::get_db_block]
  set count 0
  set done {}
  set names [eco_violators]
  foreach name [concat [eco_slow_macro_inputs] $extra] {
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

# The TDO register changes on the falling edge of jtag_tck (IEEE 1149.1) and has 0.8 ns after that
# edge at the specification's 18 ns output budget (design review DR-14). The tree builder hung its
# clock inverter at the end of the jtag_tck tree, whose root sits 560 um east of the port: run fp12
# clocked it 1.5 ns after the port against a mean of 1.07 ns at the other TAP registers, and the
# output missed by 0.110 ns. Its inverter is fed from the port net itself, beside the register at
# the west edge; the half-period paths into and out of the register keep about 19 ns of slack.
proc eco_tdo_clock_tap {} {
  set block [ord::get_db_block]
  set tdo [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] {u_tap.jtag_tdo$*}] 0]
  if {$tdo eq ""} { utl::error FLW 946 "ECO: no TDO register u_tap.jtag_tdo." }
  set register [$block findInst $tdo]
  set clock_net [[$register findITerm CLK] getNet]
  set inverter ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { set inverter [$iterm getInst] }
  }
  if {$inverter eq "" || ![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
    utl::error FLW 947 "ECO: the TDO register's clock does not come from an inverter."
  }
  set port_net [[$block findBTerm jtag_tck] getNet]
  set input [$inverter findITerm A]
  set old_net [$input getNet]
  if {$old_net eq $port_net} { return "already on the port net" }
  $input disconnect
  $input connect $port_net
  # buffers of the old branch that now drive nothing
  set removed {}
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set next [[$driver findITerm A] getNet]
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  return "[$inverter getName] moved to the jtag_tck port net; removed [llength $removed] idle buffers: $removed"
}
puts "ECO: TDO clock: [eco_tdo_clock_tap]"

# tie cells of SRAM pins beside their pin (flow/macro_ties.tcl)
source $::env(JACKSNIPE_FLOW)/macro_ties.tcl
if {$round == 1} {
  puts "ECO: [move_macro_ties] SRAM tie cells moved beside their pins"
}

# A net that the repair changes loses its extracted parasitics, and without an estimate it was timed
# as if it had no wire (EST-0027): in run fp14's round 2 the repair read the FFT paths at +0.086 ns
# and the rerouted layout gave -0.068 ns. Changed nets get placement estimates, and every other net
# keeps its extracted parasitics. This comes after the cells above have moved, which with an
# estimate source set stops the stage (EST-0104, inconsistent parasitics state, run fp15's first try).
estimate_parasitics -placement
eco_read_parasitics $parasitics

# Register and clock-gate clock pins whose transition exceeds 0.13 ns at the slow corner (sign-off
# holds clock pins to 150 ps at the typical corner, about 0.185 ns at the slow one). In run fp12
# they sat at the far end of long branch wires (up to 245 um from a 16x buffer that also drove four
# leaf buffers): each such group gets a repeater of its own halfway along its wire.
proc eco_clock_repeaters {buffer limit} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} { dict lappend groups [$net getName] $pin }
    }
  }
  set count 0
  dict for {name pins} $groups {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set xy [$driver getAvgXY]
    set x [lindex $xy 1]
    set y [lindex $xy 2]
    set sx 0
    set sy 0
    foreach pin $pins {
      set xy [[sta::sta_to_db_pin $pin] getAvgXY]
      set sx [expr {$sx + [lindex $xy 1]}]
      set sy [expr {$sy + [lindex $xy 2]}]
    }
    set n [llength $pins]
    set bx [ord::dbu_to_microns [expr {($x + $sx / $n) / 2}]]
    set by [ord::dbu_to_microns [expr {($y + $sy / $n) / 2}]]
    insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name eco_clock_buffer_$count \
      -net_name eco_clock_net_$count -location [list $bx $by]
    # insert_buffer appends a number to the names it is given: take the new net from a load pin
    set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    if {$new_net eq "NULL" || [$new_net getName] eq $name} {
      utl::error FLW 948 "ECO: no clock repeater on $name."
    }
    $new_net setSigType CLOCK
    puts "ECO: clock repeater net [$new_net getName] from $name at ($bx, $by) for [lmap pin $pins { get_full_name $pin }]"
    incr count
  }
  return $count
}
if {$round < 3} {
  puts "ECO: [eco_clock_repeaters sg13g2_buf_8 0.13] clock repeaters"
}

# SRAM data outputs whose load exceeds 70% of the 64 fF limit with the extracted wires, or whose
# farthest load lies over 100 um from the pin. Rerouting every net (below) moves loads by several
# fF: in run fp12, 27 A_DOUT nets that the first pass left under the limit came out over it, up to
# 84.7 fF, and in run fp13 in_bank_2 A_DOUT[1] drove a repeater 217 um away and came out at 75.8 fF.
# A buffer at such an output takes all its loads.
proc eco_distance {first second} {
  lassign [$first getAvgXY] found x0 y0
  lassign [$second getAvgXY] found x1 y1
  return [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

proc eco_loaded_macro_outputs {limit distance} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [get_nets -quiet -of_objects [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]]
      if {$net eq ""} continue
      set load 0
      foreach scene [sta::scenes] {
        set load [expr {max($load, [sta::Net_capacitance [sta::find_net [get_full_name $net]] $scene max])}]
      }
      set far 0
      foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm} { set far [expr {max($far, [eco_distance $iterm $other])}] }
      }
      if {$load > $limit || $far > $distance} { lappend pins [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
  return $pins
}

# SRAM inputs driven from over 150 um away get a buffer at the pin. In run fp13 in_bank_1 A_BIST_WEN
# hung 357 um from a 2x buffer and missed the slew limit at sign-off (0.6037 ns against 0.5952), and
# 403 SRAM inputs (245 of them A_DIN) had their driver over 150 um away.
proc eco_far_macro_inputs {distance} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      if {[eco_distance $iterm $driver] > $distance} { lappend pins [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
  return $pins
}

set extra {}
if {$round < 3} {
  set extra [concat [eco_loaded_macro_outputs 44.8e-15 100.0] [eco_far_macro_inputs 150.0]]
}

# Round 2 keeps every route that it does not touch, so a register or gate output over 80% of its
# 300 fF load limit gets a buffer as well (round 1 routes every net again, which moves such loads
# anyway). In run fp14 a rerouted scan connection left one at 300.1 fF, which the violator report
# did not list at a slack of -0.1 fF. Buffers keep their own, higher limits.
proc eco_loaded_gate_outputs {limit} {
  set_max_capacitance $limit [current_design]
  set pins {}
  foreach name [eco_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
    lappend pins $name
  }
  set_max_capacitance 100 [current_design]
  return $pins
}
if {$round == 2} {
  set extra [concat $extra [eco_loaded_gate_outputs 0.24]]
}
if {$round < 3} {
  puts "ECO: [eco_buffer_pins sg13g2_buf_4 $extra] buffers at pins that miss or near a slew or load limit, or lie far from their net"
}

# Slew, load and fanout with 20% margin on load and 10% on slew. Rerouting moves loads by several
# fF: in run fp14 a register output that round 1 left under the 300 fF limit came out at 305.6 fF,
# and one that round 2 left came out at 300.1 fF.
if {$round < 3} {
  log_cmd repair_design -verbose -match_cell_footprint -cap_margin 20 -slew_margin 10
}

# Setup with 0.1 ns of margin and every cell size free, then hold with 0.1 ns at both corners.
# Rerouting every net costs up to 0.07 ns against this session's figures: run fp12's repair, at
# margins of 0 and 0.05 ns with footprint-matched sizing only, left setup at -0.118 ns and hold at
# -0.020 ns in sign-off.
if {$round < 3} {
  log_cmd repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
}

# Drivers on paths still under the setup margin whose output transition exceeds 0.4 ns get a buffer
# at the output. The repair's own buffering failed on them (RSZ-0075), and the kit has no larger
# NAND3: in run fp14 the FFT paths from u_excision.u_fft.negate[3] passed two sg13g2_nand3_1 cells
# driving 43 and 58 fF at 0.60 and 0.82 ns.
proc eco_buffer_slow_drivers {margin limit} {
  set count 0
  set done {}
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [get_full_name $net] in $done} continue
      if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $limit} continue
      lappend done [get_full_name $net]
      set loads {}
      foreach load [get_pins -of_objects $net] {
        if {[get_property $load direction] eq "input"} { lappend loads $load }
      }
      if {![llength $loads]} continue
      set location [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name eco_drive_buffer_$count \
        -net_name eco_drive_net_$count \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
      puts "ECO: buffer at [get_full_name $pin], [format %.3f $slew] ns"
      incr count
    }
  }
  return $count
}
if {$round < 3 && [eco_buffer_slow_drivers 0.1 0.4]} {
  log_cmd repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
}
if {$round < 3} {
  log_cmd repair_timing -hold -setup_margin 0 -hold_margin 0.1 -verbose
}

# area recovery
# The repairs size cells up and buffer nets on estimated wires, and many of them keep ample slack on
# the extracted ones. Round 3 sizes those down where the path keeps 0.1 ns of setup margin, with
# every net on round 2's extracted parasitics. In round 2's own session, where the repaired nets
# have placement estimates, a resize on the scan enable tree re-estimated its 0.4 pF net at -0.753
# ns and the recovery stopped after 1,100 um2. The recovery holds neither slew nor load, and it lets
# some paths through a resized cell fall under the margin, so a resized cell gets its size back when
# it then drives a pin within 10% of the slew limit or 20% of the load limit, or an SRAM input near
# its limit, or lies on a path under 0.1 ns.
proc eco_restore {instance sizes} {
  set name [[sta::sta_to_db_inst $instance] getName]
  if {![dict exists $sizes $name]} { return 0 }
  set master [dict get $sizes $name]
  if {[get_property $instance ref_name] eq $master} { return 0 }
  return [replace_cell $instance $master]
}

proc eco_restore_electrical {sizes} {
  set_max_transition 2.25 [current_design]
  set_max_capacitance 0.24 [current_design]
  set names [concat [eco_violators] [eco_slow_macro_inputs]]
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]
  set restored 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[get_property $pin direction] ne "output"} {
      set driver ""
      foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} { set driver $other }
      }
      if {$driver eq ""} continue
      set pin $driver
    }
    incr restored [eco_restore [get_cells -of_objects $pin] $sizes]
  }
  return $restored
}

proc eco_restore_critical {sizes margin} {
  set restored 0
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      incr restored [eco_restore [get_cells -of_objects $pin] $sizes]
    }
  }
  return $restored
}

# The delay cells are barred, which the recovery otherwise takes for small buffers: in a trial on run
# rel12's layout a 1.4 ns sg13g2_dlygate4sd3_1 took the place of an 8x buffer on an FFT path, which
# then missed setup by 0.040 ns.
if {$round == 3} {
  set sizes [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { dict set sizes [$inst getName] [[$inst getMaster] getName] }
  }
  set_dont_use [get_lib_cells */sg13g2_dlygate*]
  set area_before [rsz::design_area]
  log_cmd repair_timing -recover_power 100 -setup_margin 0.1 -skip_buffer_removal -verbose
  puts [format "ECO: area recovery %.0f um2" [expr {($area_before - [rsz::design_area]) * 1e12}]]
  for {set pass 0} {$pass < 4} {incr pass} {
    set electrical [eco_restore_electrical $sizes]
    set critical [eco_restore_critical $sizes 0.1]
    puts "ECO: $electrical cells sized back for slew or load, $critical for setup"
    if {!$electrical && !$critical} break
  }
  puts [format "ECO: area recovery after the restore %.0f um2" [expr {($area_before - [rsz::design_area]) * 1e12}]]
  eco_report "after area recovery"
}

# Only new, resized and moved cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} continue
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

# The extraction above reorders the wires in memory, and the detailed router then stops on the
# wires that it did not route in this session (DRT-1010, "unsupported non-orthogonal wire", on
# untouched SRAM and port nets). So round 1 removes every signal wire and routes all nets again
# inside their global-route guides, which the incremental global route has renewed for the touched
# nets. Round 2 reads its parasitics from a file, and removes only the wires of touched nets.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[env_var_exists_and_non_empty ECO_PARASITICS] && ![dict exists $dirty [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "ECO: $removed signal routes removed"

set report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
file delete -force $report
set route_args [list -output_drc $report -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
set rounds 0
# Diodes for nets within 20% of a limit: in run fp12 three rounds without a margin left one net
# (in_bank_0.fail, Metal3, ratio 218.44 against 200).
while {[check_antennas] && $rounds < 4} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
  incr rounds
}

# Violations that the router leaves: the nets in them are routed again from scratch, twice at most,
# and the stage stops if any remain. Run fp13's last antenna round ended at one Metal5 short, which
# the stage did not read, and sign-off found it in the routing and LVS checks.
proc eco_router_violations {report} {
  set nets {}
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} { incr count }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
      }
    }
  }
  close $file
  return [list $count $nets]
}

for {set retry 0} {1} {incr retry} {
  lassign [eco_router_violations $report] count nets
  puts "ECO: router violations $count, on nets: $nets"
  if {$count == 0} break
  if {$retry == 2} { utl::error FLW 949 "The ECO left $count routing violations." }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route {*}$route_args
}

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 945 "The ECO left nets unrouted."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Written before any further extraction, which drops the router's patch shapes from the wires (run
# fp12's repaired layout, written after it, failed sign-off's routing check with 16,474 Metal2
# minimum-area markers). The repaired layout's figures are read in a session of their own
# (flow/eco_check.tcl): in run fp14, this session's extraction after routing read setup at -0.491 ns
# where a new session read -0.133 ns on the same database.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
report_design_area
