# Layout tool procedures of the ECO stage

# Open an edit session on a routed design, ahead of the edits
proc open_edit_session {} {
  follow_edits
  puts "edit session opened"
}

# Place the changed cells, route the changed nets and extract, then close the session
# Returns the router's figures of the edit.
proc route_edits {args} {
  set figures [follow_edits -detailed -route_args $args]
  global_route -end_incremental
  return $figures
}
