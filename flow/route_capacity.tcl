# Global routing gets a little more of Metal3 and Metal5 than placement saw (flow/layers.tcl). With
# the stock adjustments run rel12 overflowed by one track in three places of column A's north
# channel, where the outer banks' read registers and BIST wiring meet the traffic along the strip.
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal5 0.1
