# The channels between two macros of one column carry the outer banks' read registers and BIST
# wiring besides the traffic along the strip, and the layer adjustments that keep detailed routing
# short elsewhere leave global routing too few horizontal tracks there. Run rel12 overflowed by
# one track in three places of column A's north channel. The horizontal layers get their full
# capacity in every such channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

set channels 0
foreach lower $macros {
  foreach upper $macros {
    if {[$upper xMin] != [$lower xMin] || [$upper yMin] <= [$lower yMax]} continue
    if {[$upper yMin] - [$lower yMax] > 100 * $dbu} continue
    set box [list [expr {[$lower xMin] / double($dbu)}] [expr {[$lower yMax] / double($dbu)}] \
      [expr {[$lower xMax] / double($dbu)}] [expr {[$upper yMin] / double($dbu)}]]
    set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.3
    set_global_routing_region_adjustment $box -layer Metal5 -adjustment 0.0
    incr channels
  }
}

# two in each column, but one in column A, which has no S2 macro
if {$channels != 7} {
  utl::error FLW 951 "Found $channels macro channels, expected 7."
}
utl::info FLW 952 "Full horizontal capacity in $channels macro channels."
