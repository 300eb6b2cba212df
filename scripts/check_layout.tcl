# usage: DATABASE=6_final.odb SIGNOFF_CONFIG=signoff/jacksnipe.toml openroad -exit scripts/check_layout.tcl

proc judge {passed item text} {
  global failures
  puts [format "%-4s %-15s %s" [expr {$passed ? "ok" : "FAIL"}] $item $text]
  if {!$passed} { incr failures }
}

set failures 0
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# hold cells
# Hold repair names its buffers hold*, and delay cells serve no other purpose in this design.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
judge [expr {$cell_area > 0 && $share < 10.0}] hold_cell_area \
  [format "%d cells, %.0f um2 of %.0f um2 (%.2f%%), limit 10%%" $hold_cells $hold_area $cell_area $share]

# supply taps
# The chip taps each rail at x = (2k+1)L/10. Every tap named as a source of the IR check must lie on
# a TopMetal1 pin of its rail, within half a strap pitch of its point.
set config [open $::env(SIGNOFF_CONFIG)]
set text [read $config]
close $config
set length [expr {[$die dx] / $dbu}]
set reach 45.0
foreach rail {VDD VSS} {
  set sources {}
  if {[regexp "sources\\.$rail *= *(\\\[\[^\n\]*)" $text -> list]} {
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list] {
      lappend sources [list $layer $x $y]
    }
  }
  set boxes {}
  set port [$block findBTerm $rail]
  if {$port ne "NULL"} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
      }
    }
  }
  set problems {}
  for {set k 0} {$k < 5} {incr k} {
    set point [expr {[$die xMin] / $dbu + (2 * $k + 1) * $length / 10.0}]
    set found 0
    foreach source $sources {
      lassign $source layer x y
      if {$layer ne "TopMetal1" || abs($x - $point) > $reach} continue
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set found 1 }
      }
    }
    if {!$found} { lappend problems [format "none at x = %.1f um" $point] }
  }
  if {[llength $sources] != 5} { lappend problems "[llength $sources] sources listed" }
  judge [expr {![llength $problems]}] "taps $rail" \
    [expr {[llength $problems] ? [join $problems {, }] \
      : "five sources on its TopMetal1 pins, [llength $boxes] pin shapes"}]
}

if {$failures} {
  puts "check_layout: $failures of 3 items failed"
  exit 1
}
puts "check_layout: all 3 items passed"
