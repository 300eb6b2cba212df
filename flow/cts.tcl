# register trunk
# The tree builder balances the registers with an H-tree whose root lies in the middle of the strip,
# and reaches it from the clock port on the west edge over one long wire. Repeaters every 400 um
# turn that wire into a trunk along the length.
repair_clock_nets -max_wire_length 400

# sram clock branch
# The SRAM clock pins were taken off clk before the tree (clock_tree.tcl). The tree builder can run
# only once in a session (CTS-0065 on a second run), so their branch is built here: a trunk from the
# clock port along the strip, split in halves down to one buffer for each macro column, whose pins
# line up across the strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set ::sram_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set ::sram_leaf_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set ::sram_buffer_step [expr {250 * $dbu}]
set ::sram_trunk_y [$port_box yMin]
set ::sram_buffer_count 0

proc sram_buffer {input x} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::sram_buffer sram_clock_buffer_$::sram_buffer_count]
  set output [odb::dbNet_create $block sram_clock_$::sram_buffer_count]
  incr ::sram_buffer_count
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] $::sram_trunk_y
  $inst setPlacementStatus PLACED
  return $output
}

# A leaf buffer just outside the macro's edge, under its clock pins.
proc sram_leaf {input macro pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::sram_leaf_buffer sram_clock_leaf_$::sram_buffer_count]
  set output [odb::dbNet_create $block sram_clock_$::sram_buffer_count]
  incr ::sram_buffer_count
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set x 0
  set y 0
  foreach pin $pins {
    $pin connect $output
    lassign [$pin getAvgXY] found px py
    set x [expr {$x + $px / double([llength $pins])}]
    set y [expr {$y + $py / double([llength $pins])}]
  }
  set box [$macro getBBox]
  set gap [expr {8 * [$block getDbUnitsPerMicron]}]
  set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $gap : [$box yMax] + $gap}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# A trunk to the middle of the columns, then each half on its own.
proc sram_branch {net x columns} {
  set first [lindex $columns 0 0]
  set last [lindex $columns end 0]
  set middle [expr {($first + $last) / 2.0}]
  set count [expr {max(1, int(ceil(abs($middle - $x) / double($::sram_buffer_step))))}]
  for {set step 1} {$step <= $count} {incr step} {
    set net [sram_buffer $net [expr {$x + ($middle - $x) * $step / $count}]]
  }
  if {[llength $columns] == 1} {
    # one buffer beside each macro's clock pins, so that no buffer drives more than the column's
    # macros (fanout 9 and 0.23 ns of slew at the pins in run fp9, where the column buffer drove
    # every clock pin of its column)
    set macros {}
    foreach pin [lindex $columns 0 1] {
      dict lappend macros [$pin getInst] $pin
    }
    dict for {macro pins} $macros {
      sram_leaf $net $macro $pins
    }
    return
  }
  set half [expr {[llength $columns] / 2}]
  sram_branch $net $middle [lrange $columns 0 [expr {$half - 1}]]
  sram_branch $net $middle [lrange $columns $half end]
}

# The clock pins lie near the middle of each macro's long edge.
set columns {}
foreach pin $::sram_clock_pins {
  set box [[$pin getInst] getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $pin
}
set column_list [lsort -integer -index 0 [lmap {x pins} $columns {list $x $pins}]]

set root [odb::dbInst_create $block $::sram_buffer sram_clock_root]
set root_net [odb::dbNet_create $block sram_clock_trunk]
$root_net setSigType CLOCK
[$root findITerm A] connect [$clock_port getNet]
[$root findITerm X] connect $root_net
$root setLocation [expr {[$port_box xMax] + 5 * $dbu}] $::sram_trunk_y
$root setPlacementStatus PLACED
sram_branch $root_net [$port_box xMax] $column_list
global_connect
puts "SRAM clock branch: $::sram_buffer_count buffers to [llength $column_list] columns"

# clock fanout
# The tree builder gives a small gated tree one root buffer for all its sinks (fanout 16 on the SRAM
# read clocks and a tracker's commit clock in run fp9, whose pins then had 188 ps of slew at the
# typical corner). Such loads are split into groups of at most eight by position, each behind a
# buffer of its own.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lassign [$pin getAvgXY] found x y
        lappend loads [list $x $y $pin]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} continue
    set groups [expr {int(ceil($count / double($limit)))}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * $count / $groups}]
      set last [expr {($group + 1) * $count / $groups - 1}]
      set members [lrange $loads $first $last]
      set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
      set pins [lmap load $members {
        set pin [lindex $load 2]
        get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_split_$split \
        -net_name clock_split_$split \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr split
    }
    utl::info FLW 941 "Clock net [$net getName]: $count loads split over $groups buffers."
  }
  return $split
}
split_clock_fanout 8

# Port budgets count from the mean clock arrival at the port registers, which exists only now, so
# the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(JACKSNIPE_SDC)
estimate_parasitics -placement

# sram clock lead
# Delay stages go ahead of the SRAM branch when the lead is too large, and ahead of the register
# tree's root when it is too small, until the lead on the mean register arrival is near the middle
# of its window at the slow corner. The fast corner keeps about three quarters of it, because the
# branch is mostly cells and the register tree has long wires, which scale less.
source $::env(JACKSNIPE_FLOW)/clock_lead.tcl
set lead_window {0.9 1.3}
set lead_target 1.1
set fast_lead 0.45
set root_location [list [ord::dbu_to_microns [$port_box xMax]] [ord::dbu_to_microns [$port_box yMin]]]
set stages 0
set last_direction none
while {1} {
  set leads [sram_clock_lead]
  puts "SRAM clock with $stages delay stages"
  report_sram_clock_lead $leads
  lassign [dict get $leads slow registers] first mean last
  lassign [dict get $leads slow sram] early late
  set middle [expr {$mean - ($early + $late) / 2}]
  set direction [expr {$middle > $lead_target ? "sram" : "registers"}]
  if {abs($middle - $lead_target) < 0.1} break
  if {$stages > 0 && $direction ne $last_direction && $middle > [lindex $lead_window 0] + 0.05 &&
      $middle < [lindex $lead_window 1] - 0.05} break
  set last_direction $direction
  if {$stages == 12} {
    utl::error FLW 942 "The SRAM clock lead stays at $middle ns after $stages delay stages."
  }
  if {$direction eq "sram"} {
    set loads [get_pins sram_clock_root/A]
    set cell sg13g2_buf_2
  } else {
    set loads {}
    foreach pin [[$clock_port getNet] getITerms] {
      if {[$pin isInputSignal] && [[$pin getInst] getName] ne "sram_clock_root"} {
        lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      }
    }
    set cell sg13g2_buf_8
  }
  insert_buffer -buffer_cell $cell -load_pins $loads \
    -buffer_name clock_delay_$stages -net_name clock_delay_$stages -location $root_location
  incr stages
  estimate_parasitics -placement
}
if {$mean - $late < [lindex $lead_window 0] || $mean - $early > [lindex $lead_window 1]} {
  utl::error FLW 943 "The SRAM clock lead of [expr {$mean - $late}] to [expr {$mean - $early}] ns misses its window of $lead_window ns."
}
lassign [dict get $leads fast registers] first mean last
lassign [dict get $leads fast sram] early late
if {$mean - $late < $fast_lead} {
  utl::error FLW 944 "The SRAM clock lead at the fast corner is [expr {$mean - $late}] ns, under $fast_lead ns."
}

# hold repair at both corners
# Setup is repaired at global route, with its parasitics.
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_sram_clock_lead [sram_clock_lead]
