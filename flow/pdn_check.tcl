# Fails when a supply via or landing patch overlaps a strap or rail of the other supply, or when two
# via arrays of one supply on one cut layer overlap or stand closer than the cut spacing.
#
# The core grid joins the Metal1 rails to the TopMetal1 straps by via stacks, and the Metal5 straps
# belong to a grid of their own (flow/pdn.tcl). Where a stack of one supply rises through a Metal5
# strap of the other, its landing pad shorts the two supplies; pdngen does not see it across grids
# (run fp9: about 2,000 such overlaps, one VDD-VSS short at sign-off). This check reads every via
# and small patch of each supply, shape by shape on each layer from Metal2 to TopMetal1, against
# the long shapes of the other supply, prints each overlap and fails on any. It also compares the
# cut arrays of every two vias of a supply on the same cut layer: where a rail's stack and a Metal5
# strap's own via both reach TopMetal1 at one crossing, their TopVia1 cuts overlap (run fp9:
# 8,274 TopVia1 width and spacing markers at sign-off).
#
# Sourced by flow/pdn_vias.tcl (POST_PDN_TCL), so the floorplan stage stops on a faulty grid; also
# runs on any database: openroad -exit with read_db, then source this file.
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

# the bounding box of a via's cuts on each cut layer, as {layer xMin yMin xMax yMax}
proc pdn_check_cuts_of {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  lassign [$box getViaXY] x y
  set cuts {}
  foreach part [$via getBoxes] {
    set layer [$part getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
    set name [$layer getName]
    set x0 [expr {$x + [$part xMin]}]; set y0 [expr {$y + [$part yMin]}]
    set x1 [expr {$x + [$part xMax]}]; set y1 [expr {$y + [$part yMax]}]
    if {[dict exists $cuts $name]} {
      lassign [dict get $cuts $name] a0 b0 a1 b1
      set x0 [expr {min($x0, $a0)}]; set y0 [expr {min($y0, $b0)}]
      set x1 [expr {max($x1, $a1)}]; set y1 [expr {max($y1, $b1)}]
    }
    dict set cuts $name [list $x0 $y0 $x1 $y1]
  }
  return [lmap {name box} $cuts {list $name {*}$box}]
}

# pairs of via boxes of one net whose cut arrays on one layer come closer than spacing (dbu)
proc pdn_check_close_vias {net spacing} {
  array set bins {}
  set pairs {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      foreach cut [pdn_check_cuts_of $box] {
        lassign $cut layer x0 y0 x1 y1
        set key $layer,[expr {$x0 / $::pdn_check_bin}],[expr {$y0 / $::pdn_check_bin}]
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set near $layer,[expr {$x0 / $::pdn_check_bin + $dx}],[expr {$y0 / $::pdn_check_bin + $dy}]
            if {![info exists bins($near)]} continue
            foreach other $bins($near) {
              lassign $other obox ox0 oy0 ox1 oy1
              if {$x0 < $ox1 + $spacing && $ox0 < $x1 + $spacing && $y0 < $oy1 + $spacing && $oy0 < $y1 + $spacing} {
                lappend pairs [list $layer $obox $box $x0 $y0]
              }
            }
          }
        }
        lappend bins($key) [list $box $x0 $y0 $x1 $y1]
      }
    }
  }
  return $pairs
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
  # via arrays of one supply too close on a cut layer (0.42 um: TopVia1's spacing, the widest)
  set close 0
  foreach net $nets {
    foreach pair [pdn_check_close_vias $net 420] {
      lassign $pair layer first second x y
      incr close
      if {$close <= 20} {
        puts [format "PDN close vias: %s %s at %.2f %.2f" [$net getName] $layer [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      }
    }
  }
  puts "PDN close via arrays: $close"
  return [expr {$found + $close}]
}

if {![info exists ::pdn_check_library_only]} {
  if {[pdn_check] != 0} { error "PDN check: supply shapes overlap or via arrays crowd each other" }
}
