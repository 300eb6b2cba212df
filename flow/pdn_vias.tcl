# Removes a rail's TopVia1 array where a Metal5 strap of the same supply reaches TopMetal1 at the
# same crossing, then runs the grid check.
#
# Every Metal5 strap lies on a rail of its own supply (flow/pdn.tcl). Where that strap crosses a
# TopMetal1 strap, the core grid's stack from the rail and the strap grid's own via both put
# TopVia1 cuts there, on different cut grids, and the cuts overlap (run fp9: TV1.a and TV1.b
# markers at sign-off). The rail's stack keeps its vias up to Metal5, where its landing pad lies
# inside the strap, and the strap's wider array carries both to TopMetal1.
#
# Sourced as POST_PDN_TCL.
set ::pdn_check_library_only 1
source $::env(JACKSNIPE_FLOW)/pdn_check.tcl
unset ::pdn_check_library_only

proc pdn_remove_rail_topvias {} {
  set block [ord::get_db_block]
  set removed 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set doomed {}
    foreach pair [pdn_check_close_vias $net 420] {
      lassign $pair layer first second
      if {$layer ne "TopVia1"} continue
      # the rail's array is the one whose cuts span less than a micron across the rail
      foreach box [list $first $second] {
        lassign [lsearch -inline -index 0 [pdn_check_cuts_of $box] TopVia1] layer x0 y0 x1 y1
        if {min($x1 - $x0, $y1 - $y0) < 1000} { dict set doomed $box 1 }
      }
    }
    foreach box [dict keys $doomed] {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts "PDN: $removed rail TopVia1 arrays removed under strap vias"
}

pdn_remove_rail_topvias
if {[pdn_check] != 0} { error "PDN check: supply shapes overlap or via arrays crowd each other" }
