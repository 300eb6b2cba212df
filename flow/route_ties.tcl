# SRAM tie cells beside their pins
# Global placement leaves some tie cells on the far side of their macro. In run rel12 the ties of
# in_bank_1's BIST mask pins lay in the channel north of it, away from its south pin edge, and
# their nets ran along the channel to the macro's ends: global routing overflowed there by one
# track in three places.
source $::env(JACKSNIPE_FLOW)/macro_ties.tcl
set moved [move_macro_ties]

# only the ties move in legalization
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 950 "$moved SRAM tie cells moved beside their pins."
