# Four macro rows along the strip (N2 and S2 at the edges, N1 and S1 inside them) in four columns
# east of a logic zone. Every pin edge faces logic: the north rows stand R0 with their pins to the
# south, the south rows MX with their pins to the north.
set slots {
  in_bank_    {{A N2} {A N1} {A S1}}
  spec_bank_a {{B N1} {B S1} {C N1} {C S1}}
  spec_bank_b {{B N2} {B S2} {C N2} {C S2}}
  ola_bank_   {{D N2} {D N1} {D S1} {D S2}}
}
# The trackers, ring node, configuration registers, TAP and input stage need about 570,000 um2 of
# core at 60% density once repaired, which the west zone gives. The notch sections take column A's
# central band. The output stage needs only a narrow east zone, so the columns share what is left
# as gaps, which carry the crossbar and read registers.
set west_zone 640.0
set east_zone 120.0
set channel 60.0
set row 3.78
set site 0.48

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set master [[lindex $macros 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# rows on the row grid, columns on the site grid
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}
dict set row_y S2 $core_bottom
dict set row_y S1 [snap [expr {$core_bottom + $height + $channel}] $core_bottom $row]
dict set row_y N2 [snap [expr {$core_top - $height}] $core_bottom $row]
dict set row_y N1 [snap [expr {[dict get $row_y N2] - $channel - $height}] $core_bottom $row]
set column_gap [expr {($core_right - $core_left - $west_zone - $east_zone - 4 * $width) / 3}]
if {$column_gap < 60.0} {
  utl::error FLW 901 "The gaps between macro columns are [format %.1f $column_gap] um, under 60 um."
}
set x [snap [expr {$core_left + $west_zone}] $core_left $site]
foreach column {A B C D} {
  dict set column_x $column $x
  set x [snap [expr {$x + $width + $column_gap}] $core_left $site]
}

set placed 0
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {^(in_bank_|spec_bank_a|spec_bank_b|ola_bank_)([0-9]+)\.} $name -> kind index]} {
    utl::error FLW 902 "Macro $name belongs to no memory bank of the floorplan."
  }
  lassign [lindex [dict get $slots $kind] $index] column row_name
  set orientation [expr {[string index $row_name 0] eq "N" ? "R0" : "MX"}]
  place_macro -macro_name $name -orientation $orientation \
    -location [list [dict get $column_x $column] [dict get $row_y $row_name]]
  $inst setPlacementStatus FIRM
  incr placed
}
puts "Placed $placed macros."
dict for {name x} $column_x { puts [format "  column %s at x = %.2f um" $name $x] }
dict for {name y} $row_y { puts [format "  row %s at y = %.2f um" $name $y] }

lassign $::env(MACRO_HALO) halo_x halo_y

# front end
# Each region is one rectangle with no macro inside its bounds: global placement spreads a region's
# cells over its bounding box, and a macro there gets covered with cells that the legalizer then
# pushes into the nearest channel.
set column_a [dict get $column_x A]
set band_bottom [expr {[dict get $row_y S1] + $height + $halo_y}]
set band_top [expr {[dict get $row_y N1] - $halo_y}]
set front_end [odb::dbRegion_create $block front_end]
$front_end setRegionType INCLUSIVE
odb::dbBox_create $front_end [expr {round($core_left * $dbu)}] [$core yMin] \
  [expr {round(($column_a - $halo_x) * $dbu)}] [$core yMax]
set notch [odb::dbRegion_create $block notch]
$notch setRegionType INCLUSIVE
odb::dbBox_create $notch [expr {round(($column_a - $halo_x) * $dbu)}] [expr {round($band_bottom * $dbu)}] \
  [expr {round(($column_a + $width + $halo_x) * $dbu)}] [expr {round($band_top * $dbu)}]

# Global placement keeps every other cell out of a region, and only registers keep their unit's
# name after synthesis, so each group also takes the logic that feeds its registers, traced back
# to the nearest register, macro or clock gate.
proc add_with_logic {group pattern} {
  set block [ord::get_db_block]
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      lappend queue $inst
    }
  }
  set registers [llength $queue]
  set logic 0
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] ne "D"} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] || [$source getGroup] ne "NULL"} continue
      if {[regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} continue
      $group addInst $source
      lappend queue $source
      incr logic
    }
  }
  puts "Group [$group getName]: $registers named cells and $logic cells of their input logic."
}

add_with_logic [odb::dbGroup_create $notch notch] {^u_notch_[01]\.}
add_with_logic [odb::dbGroup_create $front_end front_end] \
  {^(u_input|gen_tracker\[[0-9]+\]\.u_tracker|u_ring|u_ring_crossing|u_config|u_tap)\.}

# BIST controller
# It sits in the middle of the central band between columns B and C, so that its broadcast reaches
# both ends of the strip through the same number of relay stages. The box is kept small, since no
# other cell may enter it.
set middle [expr {([dict get $column_x B] + $width + [dict get $column_x C]) / 2}]
set centre [expr {($band_bottom + $band_top) / 2}]
set bist [odb::dbRegion_create $block bist]
$bist setRegionType INCLUSIVE
odb::dbBox_create $bist [expr {round(($middle - 50.0) * $dbu)}] [expr {round(($centre - 50.0) * $dbu)}] \
  [expr {round(($middle + 50.0) * $dbu)}] [expr {round(($centre + 50.0) * $dbu)}]
add_with_logic [odb::dbGroup_create $bist bist] {^u_mbist\.}
