# Detailed routing of an ECO until the router's check is clean

# Takes out the wires of every signal net that a marker of the report names
proc rip_marker_nets {file_name} {
  set report [open $file_name]
  set text [read $report]
  close $report
  set block [ord::get_db_block]
  set ripped {}
  foreach name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      lappend ripped [$net getName]
    }
  }
  return $ripped
}

# The router stops a call whose markers fall too slowly, and a further call
# goes on from its wires. Before each further call the wires of every net
# that a marker names are taken out, so that the router can lay them again
# with the room around them. Returns the markers left and the nets taken out.
proc route_until_clean {stage calls} {
  global results bottom_routing_layer top_routing_layer
  set block [ord::get_db_block]
  set report $results/reports/$stage.drc.rpt
  set ripped {}
  for {set call 1} {$call <= $calls} {incr call} {
    detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer
    drt::check_drc -output_file $report
    set markers [count_markers $report]
    puts "design rule markers after routing call $call: $markers"
    if {$markers == 0 || $call == $calls} {
      break
    }
    lappend ripped {*}[rip_marker_nets $report]
  }
  return [list $markers [lsort -unique $ripped]]
}
