# Tie cells of SRAM pins go beside their pin, outside the pin edge. Global placement had left 776
# of run fp13's 2,047 such cells over 20 um from their pin and about 160 on the far side of the
# macro, whose nets then crossed it on Metal5 and TopMetal1 between the supply straps. One of them
# (in_bank_1 A_BIST_BM[26], tied from 83 um away) was the Metal5 short with VDD that the router
# could not clear in its last 15 iterations.
proc move_macro_ties {} {
  set block [ord::get_db_block]
  lassign $::env(MACRO_HALO) halo_x halo_y
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} { lappend loads $load }
      }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    set pin [lindex $loads 0]
    set box [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - round($halo_y * [$block getDbUnitsPerMicron]) - $row_height}]
    } else {
      set y [expr {[$box yMax] + round($halo_y * [$block getDbUnitsPerMicron])}]
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}
