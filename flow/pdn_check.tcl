# Fails when a supply via or landing patch overlaps a strap or rail of the other supply.
#
# The core grid joins the Metal1 rails to the TopMetal1 straps by via stacks, and the Metal5 straps
# belong to a grid of their own (flow/pdn.tcl). Where a stack of one supply rises through a Metal5
# strap of the other, its landing pad shorts the two supplies; pdngen does not see it across grids
# (run fp9: about 2,000 such overlaps, one VDD-VSS short at sign-off). This check reads every via
# and small patch of each supply, shape by shape on each layer from Metal2 to TopMetal1, against
# the long shapes of the other supply, prints each overlap and fails on any.
#
# Sourced as POST_PDN_TCL, so the floorplan stage stops on a shorted grid; also runs on any
# database: openroad -exit with read_db, then source this file.
set ::pdn_check_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set ::pdn_check_bin 50000

# the shapes of a special box on each layer, as {layer xMin yMin xMax yMax}
proc pdn_check_shapes_of {box} {
  if {![$box isVia]} {
    return [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  lassign [$box getViaXY] x y
  set shapes {}
  foreach part [$via getBoxes] {
    set layer [$part getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend shapes [list [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
      [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
  }
  return $shapes
}

proc pdn_check_small {box} {
  # a via, or a landing patch of a stack (a rail or strap runs far longer)
  if {[$box isVia]} { return 1 }
  return [expr {min([$box getDX], [$box getDY]) < 20000 && max([$box getDX], [$box getDY]) < 20000}]
}

proc pdn_check_overlaps {shape b} {
  lassign $shape layer x0 y0 x1 y1
  expr {$x0 < [$b xMax] && [$b xMin] < $x1 && $y0 < [$b yMax] && [$b yMin] < $y1}
}

proc pdn_check {} {
  set block [ord::get_db_block]
  set nets [lmap name {VDD VSS} { $block findNet $name }]
  if {"NULL" in $nets} { error "pdn_check: supply net missing" }
  # long shapes of each supply, binned by layer and 50 um tile
  array set long {}
  foreach net $nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[pdn_check_small $box]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $::pdn_check_layers} continue
        for {set x [expr {[$box xMin] / $::pdn_check_bin}]} {$x <= [$box xMax] / $::pdn_check_bin} {incr x} {
          for {set y [expr {[$box yMin] / $::pdn_check_bin}]} {$y <= [$box yMax] / $::pdn_check_bin} {incr y} {
            lappend long([$net getName],$layer,$x,$y) $box
          }
        }
      }
    }
  }
  set found 0
  foreach net $nets other [lreverse $nets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![pdn_check_small $box]} continue
        foreach shape [pdn_check_shapes_of $box] {
          set layer [lindex $shape 0]
          if {$layer ni $::pdn_check_layers} continue
          set hit 0
          for {set x [expr {[lindex $shape 1] / $::pdn_check_bin}]} {!$hit && $x <= [lindex $shape 3] / $::pdn_check_bin} {incr x} {
            for {set y [expr {[lindex $shape 2] / $::pdn_check_bin}]} {!$hit && $y <= [lindex $shape 4] / $::pdn_check_bin} {incr y} {
              set key [$other getName],$layer,$x,$y
              if {![info exists long($key)]} continue
              foreach strap $long($key) {
                if {[pdn_check_overlaps $shape $strap]} { set hit 1; break }
              }
            }
          }
          if {$hit} {
            incr found
            puts [format "PDN overlap: %s %s on %s at %.2f %.2f, %s strap" [$net getName] \
              [expr {[$box isVia] ? "via" : "patch"}] $layer [expr {[lindex $shape 1] / 1000.0}] \
              [expr {[lindex $shape 2] / 1000.0}] [$other getName]]
          }
        }
      }
    }
  }
  puts "PDN overlaps: $found"
  return $found
}

if {[pdn_check] != 0} { error "PDN check: supply shapes overlap the other supply" }
