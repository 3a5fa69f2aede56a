# Detailed routing of an ECO until the router's check is clean

# Takes out the wires of every signal net that has a shape within rip_margin
# of a marker of the report, and of every net that a marker names. Taking out
# only the named nets left the router no more room than before: on one trial
# the markers went from 14 to 36 in the next call. Clock nets keep their
# wires, so that the start's tree keeps its delays, and the router
# moves the other net of such a marker.
set rip_margin 1.0
proc rip_around_markers {file_name} {
  global rip_margin
  set block [ord::get_db_block]
  set margin [expr {round($rip_margin * [$block getDbUnitsPerMicron])}]
  set report [open $file_name]
  set text [read $report]
  close $report
  set boxes {}
  set dbu [$block getDbUnitsPerMicron]
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
  }
  set named [dict create]
  foreach name [regexp -all -inline {net:\S+} $text] {
    dict set named [string range $name 4 end] 1
  }

  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set ripped {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set hit [dict exists $named [$net getName]]
    $shapes begin $wire
    while {!$hit && [$shapes next $shape]} {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      lappend ripped [$net getName]
    }
  }
  puts "wires taken out around [llength $boxes] markers: [llength $ripped] nets"
  return $ripped
}

# The router stops a call whose markers fall too slowly. A further call goes
# on from its wires, after those around the markers are taken out. Returns
# the markers left and the nets taken out.
proc route_until_clean {stage calls} {
  global results bottom_routing_layer top_routing_layer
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
    lappend ripped {*}[rip_around_markers $report]
  }
  return [list $markers [lsort -unique $ripped]]
}
