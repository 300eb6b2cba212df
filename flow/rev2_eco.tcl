# Revision 2 as an ECO on release 1.0's routed layout (copied to 5_eco_source.odb by the Makefile).
# The edit (eco/rev2_edit.tcl, written by scripts/eco_edit.py from the two revisions' synthesis)
# adds and reconnects cells; this stage places them in free sites beside their logic with every
# other cell locked, stitches and clocks the new flip-flops, repairs the changed nets on sign-off's
# parasitics of release 1.0, and routes only the nets that it touched. Writes 6_1_fill.odb of the
# flow variant rev2.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_source.odb 5_eco_source.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(JACKSNIPE_FLOW)/eco_parasitics.tcl
source $::env(JACKSNIPE_FLOW)/scan_trace.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8

proc eco_read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_PARASITICS)_$corner.spef
  }
}
eco_read_parasitics
eco_report "release 1.0"

# cells and net pins before the edit
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_pins [$net getName] [eco_net_pins $net]
}

remove_fillers
global_route -start_incremental

# edit commands
set eco_cells {}
set eco_registers {}
set eco_released {}
set eco_trees {}
set eco_new_nets [dict create]

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 960 "ECO: no instance $name." }
  return $inst
}

proc eco_driven_net {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 961 "ECO: $name/$pin drives no net." }
  return [$iterm getNet]
}

proc eco_port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} { utl::error FLW 962 "ECO: no port $name." }
  return [$port getNet]
}

# New nets get the prefix rev2 where synthesis left them unnamed, since release 1.0 uses the same
# numbers for its own nets.
proc eco_new_net {name} {
  if {[string match _* $name]} { set name rev2$name }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    dict set ::eco_new_nets $name 1
  }
  return $net
}

proc eco_add_cell {name master} {
  if {[$::block findInst $name] ne "NULL"} { utl::error FLW 963 "ECO: $name exists already." }
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { utl::error FLW 964 "ECO: no cell $master." }
  lappend ::eco_cells [odb::dbInst_create $::block $cell $name]
}

# every flip-flop is a scan flip-flop
proc eco_add_register {name master} {
  regsub {^sg13g2_dfrbp_} $master sg13g2_sdfrbp_ master
  eco_add_cell $name $master
  lappend ::eco_registers [lindex $::eco_cells end]
}

proc eco_change_register {name} {
  eco_inst $name
}

proc eco_connect {name pin net} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 965 "ECO: $name has no pin $pin." }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco_released [$old getName]
  }
  $iterm connect $net
}

# clock and reset pins are joined to their tree once the register is placed
proc eco_connect_tree {name pin net} {
  lappend ::eco_trees [list [eco_inst $name] $pin $net]
}

source $::env(ECO_EDIT)
puts "ECO: [llength $eco_cells] cells added by the edit, [llength $eco_registers] of them flip-flops"

# Logic that no longer drives anything: the old cones of the changed registers.
proc eco_sweep {names} {
  set removed {}
  while {[llength $names]} {
    set net [$::block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE] ne "NULL"} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [[$iterm getNet] getName]
        $iterm disconnect
        if {$input ni $names} { lappend names $input }
      }
    }
    lappend removed "[$driver getName] ([$master getName])"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return $removed
}
set eco_removed [eco_sweep [lsort -unique $eco_released]]
puts "ECO: [llength $eco_removed] cells removed: $eco_removed"

# Placement: each new cell starts at the mean of the pins that it joins, new neighbours included
# once they have a place, and the legalizer then moves it to the nearest free sites.
proc eco_centre {inst} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      set box [$neighbour getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {!$count} { return "" }
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_cells {
    set centre [eco_centre $inst]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $eco_cells {
  if {[$inst getPlacementStatus] eq "NONE"} { utl::error FLW 966 "ECO: [$inst getName] joins no placed cell." }
}

proc eco_legalize {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst in $movable} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
eco_legalize $eco_cells

proc eco_distance {inst xy} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $xy 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $xy 1])}]
}

proc eco_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# The net of a buffer tree, from its root net down through buffers, with room for one more load and
# the nearest load or driver. A clock net must drive flip-flops and no macro or clock gate.
proc eco_tree_net {root inst clock} {
  set xy [eco_inst_centre $inst]
  set best ""
  set best_distance 0
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    set others 0
    set nearest ""
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      set distance [eco_distance $other $xy]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      if {![$iterm isInputSignal]} continue
      if {[path_cell $other] eq "buffer"} {
        foreach output [$other getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[$other findITerm SCD] ne "NULL"} {
        incr flops
      } else {
        incr others
      }
    }
    if {[eco_loads $net] >= $::fanout_limit} continue
    if {$clock && ($others || !$flops)} continue
    if {$best eq "" || $nearest < $best_distance} {
      set best $net
      set best_distance $nearest
    }
  }
  if {$best eq ""} { utl::error FLW 967 "ECO: no net of [$root getName]'s tree has room for [$inst getName]." }
  return [list $best [ord::dbu_to_microns $best_distance]]
}

# A new input on a net that release 1.0 already drives joins the nearest net of its buffer tree with
# room, not the root: a new load at the root of the hold net, whose tree reaches every SRAM enable,
# cost the enables 0.06 ns in the first trial.
set moved_loads 0
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $eco_new_nets [$net getName]]} continue
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
    $iterm disconnect
    if {[catch {eco_tree_net $net $inst 0} found]} {
      set leaf $net
    } else {
      set leaf [lindex $found 0]
    }
    $iterm connect $leaf
    if {$leaf ne $net} { incr moved_loads }
  }
}
puts "ECO: $moved_loads new loads moved from the root of a buffer tree to a nearer net of it"

foreach tree $eco_trees {
  lassign $tree inst pin root
  lassign [eco_tree_net $root $inst [expr {$pin eq "CLK"}]] net distance
  [$inst findITerm $pin] connect $net
  if {$pin eq "CLK"} { $net setSigType CLOCK }
  puts "ECO: [$inst getName]/$pin on [$net getName] ([eco_loads $net] loads, nearest $distance um)"
}

# Scan: each new flip-flop goes into the nearest chain between two flip-flops of its own clock and
# edge, so that no lockup latch is needed, and takes scan_en from the nearest net of its tree.
proc eco_chain_source {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    if {[$driver findITerm SCD] ne "NULL"} { return $driver }
    if {[path_cell $driver] ne "buffer"} { return "" }
    set net [[signal_input $driver] getNet]
  }
  return ""
}

proc eco_stitch {inst} {
  set domain [clock_source [$inst findITerm CLK]]
  set xy [eco_inst_centre $inst]
  set best ""
  foreach other [$::block getInsts] {
    if {$other eq $inst || $other in $::eco_registers} continue
    set scan [$other findITerm SCD]
    if {$scan eq "NULL" || [$scan getNet] eq "NULL"} continue
    set distance [eco_distance $other $xy]
    if {$best ne "" && $distance >= [lindex $best 1]} continue
    if {[clock_source [$other findITerm CLK]] ne $domain} continue
    set previous [eco_chain_source $scan]
    if {$previous eq "" || [clock_source [$previous findITerm CLK]] ne $domain} continue
    set best [list $other $distance]
  }
  if {$best eq ""} { utl::error FLW 968 "ECO: no chain position for [$inst getName]." }
  set next [lindex $best 0]
  set scan [$next findITerm SCD]
  set chain_net [$scan getNet]
  $scan disconnect
  [$inst findITerm SCD] connect $chain_net
  $scan connect [[$inst findITerm Q] getNet]
  lassign [eco_tree_net [eco_port_net scan_en] $inst 0] enable distance
  [$inst findITerm SCE] connect $enable
  puts "ECO: [$inst getName] in the chain ahead of [$next getName] ([ord::dbu_to_microns [lindex $best 1]] um), scan enable from [$enable getName]"
}
foreach inst $eco_registers { eco_stitch $inst }
global_connect

# Changed nets get placement estimates, every other net keeps release 1.0's parasitics.
estimate_parasitics -placement
eco_read_parasitics
eco_report "after the edit"

# Repair as in round 2 of release 1.0's post-route stage, on the changed nets: every other net is
# held. Without that, the first trial buffered an SRAM read register's output 1.7 mm away, whose
# antenna diode OpenROAD counts as a ninth load. Holding the cells as well stops the repair when it
# buffers a changed net whose loads are held (RSZ-3006). Setup and hold margins stay under release
# 1.0's own worst slack on these parasitics (+0.100 ns setup, +0.083 ns hold), so that no path of
# release 1.0 is resized.
set eco_nets [dict create]
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set eco_nets [[$iterm getNet] getName] 1 }
  }
}
foreach name $eco_released {
  if {[$block findNet $name] ne "NULL"} { dict set eco_nets $name 1 }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "ECO: [dict size $eco_nets] changed nets, [llength $held_nets] held"
log_cmd repair_design -verbose -match_cell_footprint -cap_margin 20 -slew_margin 10
log_cmd repair_timing -setup -setup_margin 0.05 -verbose
log_cmd repair_timing -hold -setup_margin 0 -hold_margin 0.05 -verbose
foreach net $held_nets { $net setDoNotTouch 0 }
eco_report "after repair"

# cells of the repair are named as the edit's
set count 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || $inst in $eco_cells} continue
  $inst rename rev2_repair_$count
  incr count
}

# new and resized cells find free sites; every other cell stays
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend movable $inst
  }
}
eco_legalize $movable

# ECO record: cells added, removed, resized and moved, and the nets to route again
set report [open $::env(REPORTS_DIR)/6_0_eco_cells.txt w]
set counts [dict create added 0 removed 0 resized 0 moved 0]
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    set change added
  } elseif {[dict get $before $name] eq $now} {
    continue
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
    set change resized
  } else {
    set change moved
  }
  dict incr counts $change
  puts $report "$change $name [lindex $now 0] [lmap value [lindex $now 1] {ord::dbu_to_microns $value}]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] 1 }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
    dict incr counts removed
    puts $report "removed $name [lindex [dict get $before $name] 0]"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
    dict set dirty $name 1
  }
}
foreach name [lsort [dict keys $dirty]] { puts $report "net $name" }
close $report
puts "ECO: cells $counts; [dict size $dirty] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set removed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "ECO: $removed signal routes removed here, beside those that the incremental global route removed"

set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -verbose 1]
set start [clock seconds]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 4} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
  incr rounds
}

# nets in violations that the router leaves are routed again from scratch, twice at most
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
  lassign [eco_router_violations $drc_report] count nets
  puts "ECO: router violations $count, on nets: $nets"
  if {$count == 0} break
  if {$retry == 2} { utl::error FLW 969 "The ECO left $count routing violations." }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route {*}$route_args
}
puts "ECO: routing took [expr {[clock seconds] - $start}] s with $rounds antenna rounds"

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 970 "The ECO left nets unrouted."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
report_design_area
