# Net layer ranges for the router

# Keep the named nets on the routing layers from bottom to top. The router
# stores the range with each net in the database, so later stages keep it.
proc route_nets_on_layers {names bottom top} {
  if {![llength $names]} {
    error "no nets given for layers $bottom to $top"
  }
  set_net_routing -layers $bottom-$top [get_nets $names]
}
