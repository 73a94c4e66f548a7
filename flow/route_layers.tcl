# The placer keeps the floorplan's layer adjustments. Global route gets more of
# Metal2 and Metal3, since every vertical wire between a channel and the middle
# band must pass the spine, where Metal2 and Metal4 are the only vertical layers.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.10

# The flow starts and ends each incremental global route without
# -allow_congestion, which stops the run on the overflow that is passed to the
# detailed router on purpose (GRT-0116 at the end, GRT-0232 when a repair
# between the two reroutes a net), so the flag is added to those calls
if {[info commands ::vtx_global_route] eq ""} {
  rename ::global_route ::vtx_global_route
  proc ::global_route {args} {
    if {("-start_incremental" in $args || "-end_incremental" in $args) && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::vtx_global_route {*}$args
  }
}

# Clock nets that drive no register route on the clock layers, where the
# clock tree asks for them (flow/clock_routing.tcl)
if {[info exists ::env(VTX_CLOCK_LAYERS)] && $::env(VTX_CLOCK_LAYERS) ne ""} {
  set_routing_layers -clock [join $::env(VTX_CLOCK_LAYERS) -]
}
