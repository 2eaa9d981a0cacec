# Layout tool procedures of the ECO stage

# Open an edit session on a routed design, ahead of the edits
proc open_edit_session {} {
  follow_edits
  puts "edit session opened"
}

# Place the changed cells and route the changed nets globally, then close the session
# Returns the router's figures of the edit.
proc place_edits {} {
  set figures [follow_edits]
  global_route -end_incremental
  return $figures
}

# Count the routing violations of the open design into a report, routing nothing
proc check_routing {report} {
  detailed_route -check_only -output_drc $report
  set handle [open $report]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}
