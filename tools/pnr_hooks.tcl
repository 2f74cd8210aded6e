# Router hooks

# Hold nets to a layer range
# set_routing_layers -clock reaches only the global router, and the detailed
# router then took up to 47 um of a trunk onto M5. The router's own net
# setting binds both routers and the repairs.
proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Count the gcell edges short of their real tracks
# The router's last overflow line gives them apart from the overflow against
# the adjusted capacity.
proc edges_short_of_tracks {route_log} {
  set lines [regexp -all -inline -line {GRT-9038\] Overflow.*$} $route_log]
  if {![llength $lines]} {
    error "no overflow line in the global route's log"
  }
  if {![regexp {(\d+) edges short of tracks} [lindex $lines end] -> short]} {
    error "no count of edges short of tracks in: [lindex $lines end]"
  }
  return $short
}
