# usage: DATABASE=6_final.odb openroad -exit scripts/supply_taps.tcl
# Prints the [power] sources of the IR check: for each rail, the centre of its TopMetal1 pin nearest
# to each chip tap at x = (2k+1)L/10, at the middle of the core's height.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set length [expr {[$die dx] / $dbu}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

foreach rail {VDD VSS} {
  set centres {}
  foreach pin [[$block findBTerm $rail] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box yMin] / $dbu > $middle || [$box yMax] / $dbu < $middle} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {![llength $centres]} {
    utl::error FLW 931 "$rail has no TopMetal1 pin across the middle of the core."
  }
  set points {}
  for {set k 0} {$k < 5} {incr k} {
    set tap [expr {[$die xMin] / $dbu + (2 * $k + 1) * $length / 10.0}]
    set best [lindex $centres 0]
    foreach x $centres {
      if {abs($x - $tap) < abs($best - $tap)} { set best $x }
    }
    lappend points [format {["TopMetal1", %.2f, %.2f]} $best $middle]
  }
  puts "sources.$rail = \[[join $points {, }]\]"
}
