# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 straps of VDD and VSS run the full length of the core, horizontal like the Metal1 rails.
# Each strap is centred on a rail of its own supply, so that the rails' via stacks to TopMetal1
# never rise through a strap of the other supply: a strap up to 5.9 um wide then stays clear of the
# other supply's stacks 3.78 um away (run fp9 had straps placed without regard to the rails, and
# about 2,000 VDD-VSS overlaps on Metal5).
# The SRAM supplies rise on Metal4: VSS! over the full height of the macro, VDD! at 0 to 38.8 um and
# VDDARRAY! at 45.5 to 64.4 um (swapped in mirrored macros). Each band gets a 5.6 um VDD strap and a
# VSS strap 11.34 um from it, towards the band's far side. Between macro rows, 2.2 um pairs
# (VDD, then VSS one row above) lie at most 37.8 um apart.
set macro_width 5.6
set logic_width 2.2
set logic_pitch 37.8
set clearance 1.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# rail lattice: the lowest row's bottom edge carries VSS in an R0 row and VDD in an MX row
set row_height 0
set lattice_base {}
foreach row [$block getRows] {
  set y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  if {$lattice_base eq "" || $y < [lindex $lattice_base 0]} {
    set lattice_base [list $y [$row getOrient]]
    set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
  }
}
lassign $lattice_base base_y base_orient
set vdd_base [expr {$base_orient eq "R0" ? $base_y + $row_height : $base_y}]

# lowest (first = 1) or highest VDD rail centre within low..high
proc vdd_rail {low high first} {
  global vdd_base row_height
  set period [expr {2 * $row_height}]
  if {$first} {
    set y [expr {$vdd_base + ceil(($low - $vdd_base) / $period - 1e-9) * $period}]
  } else {
    set y [expr {$vdd_base + floor(($high - $vdd_base) / $period + 1e-9) * $period}]
  }
  if {$y < $low - 1e-6 || $y > $high + 1e-6} { error "PDN: no VDD rail within $low to $high um" }
  return [expr {round($y * 1000) / 1000.0}]
}

set straps {}
set rows {}
foreach inst [find_macros] {
  set box [$inst getBBox]
  dict set rows [expr {[$box yMin] / double($dbu)}] \
    [list [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
set gaps {}
set free $core_bottom
set half [expr {$macro_width / 2 + 0.5}]
set partner [expr {3 * $row_height}]
foreach bottom [lsort -real [dict keys $rows]] {
  lassign [dict get $rows $bottom] top orientation
  if {$orientation eq "MX"} {
    # VDDARRAY! at 0 to 18.9 um, VDD! at 25.5 to 64.4 um; VSS straps above the VDD straps
    set low [vdd_rail [expr {$bottom + $half}] [expr {$bottom + 18.9 - $half}] 1]
    set high [vdd_rail [expr {$bottom + 25.5 + $half}] \
      [expr {$top - $half - $partner}] 0]
    lappend straps [list VDD $low $macro_width] [list VSS [expr {$low + $partner}] $macro_width]
    lappend straps [list VDD $high $macro_width] [list VSS [expr {$high + $partner}] $macro_width]
  } else {
    # VDD! at 0 to 38.8 um, VDDARRAY! at 45.5 to 64.4 um; VSS straps below the VDD straps
    set low [vdd_rail [expr {$bottom + $half + $partner}] [expr {$bottom + 38.8 - $half}] 1]
    set high [vdd_rail [expr {$bottom + 45.5 + $half}] [expr {$top - $half}] 0]
    lappend straps [list VSS [expr {$low - $partner}] $macro_width] [list VDD $low $macro_width]
    lappend straps [list VSS [expr {$high - $partner}] $macro_width] [list VDD $high $macro_width]
  }
  lappend gaps $free $bottom
  set free $top
}
lappend gaps $free $core_top

set pair_low [expr {$logic_width / 2 + $clearance}]
set pair_high [expr {$row_height + $logic_width / 2 + $clearance}]
foreach {low high} $gaps {
  set room [expr {$high - $low - $pair_low - $pair_high}]
  if {$room < 2 * $row_height} continue
  set count [expr {max(1, int(ceil(($high - $low) / $logic_pitch)))}]
  set step [expr {($high - $low) / $count}]
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    set nominal [expr {$low + ($i + 0.5) * $step - $row_height / 2}]
    set nominal [expr {min(max($nominal, $low + $pair_low), $high - $pair_high)}]
    set period [expr {2 * $row_height}]
    set y [expr {$vdd_base + round(($nominal - $vdd_base) / $period) * $period}]
    if {$y < $low + $pair_low} { set y [expr {$y + $period}] }
    if {$y > $high - $pair_high} { set y [expr {$y - $period}] }
    set y [expr {round($y * 1000) / 1000.0}]
    if {$y in $placed} continue
    lappend placed $y
    lappend straps [list VDD $y $logic_width] [list VSS [expr {$y + $row_height}] $logic_width]
  }
}

# no two straps may touch
set straps [lsort -real -index 1 $straps]
for {set i 1} {$i < [llength $straps]} {incr i} {
  lassign [lindex $straps [expr {$i - 1}]] net0 y0 w0
  lassign [lindex $straps $i] net1 y1 w1
  if {$y1 - $w1 / 2 - ($y0 + $w0 / 2) < 0.5} {
    error "PDN: Metal5 straps $net0 at $y0 um and $net1 at $y1 um are too close"
  }
}

# rails and TopMetal1 straps, which carry the block's supply pins. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 90.0 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The Metal5 straps form a grid of their own, because pdngen takes Metal1 rails and parallel straps
# in one grid for unconnected channels and stops.
define_pdn_grid -name straps -voltage_domains CORE
foreach strap $straps {
  lassign $strap net y width
  add_pdn_stripe -grid straps -layer Metal5 -nets $net -width $width \
    -offset [format %.3f [expr {$y - $core_bottom}]] -pitch $core_top \
    -number_of_straps 1
}
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# memories join the pairs above them
define_pdn_grid -name sram -macro -cells [[[lindex [find_macros] 0] getMaster] getName] \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
