# cell boxes around an ECO's cells, one line each: kind x0 y0 x1 y1 in um (kind eco, cell or macro)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pattern $::env(ECO_CELLS)
set margin [expr {round(20 * $dbu)}]

# window: the ECO's cells and a margin
set eco {}
foreach inst [$block getInsts] {
  foreach name $pattern {
    if {[string match $name [$inst getName]]} {
      lappend eco $inst
      break
    }
  }
}
if {![llength $eco]} { error "no cell matches $pattern" }
set box [[lindex $eco 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
foreach inst $eco {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set x0 [expr {$x0 - $margin}]
set y0 [expr {$y0 - $margin}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]

set out [open $::env(BOXES) w]
puts $out [format "window %.2f %.2f %.2f %.2f" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
  set kind [expr {$inst in $eco ? "eco" : [$master isBlock] ? "macro" : "cell"}]
  puts $out [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $out
puts "ECO region: [llength $eco] cells in [format %.0f [expr {($x1 - $x0) / $dbu}]] x [format %.0f [expr {($y1 - $y0) / $dbu}]] um"
