# Spare cell groups, placed and fixed at the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group members
set members {}
set group_width 0
set group_area 0.0
foreach {member master_name tie} $spare_members {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name is not in the libraries"
  }
  lappend members $member $master $tie
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# occupied spans by row
# Everything placed so far (macros, taps, port buffers) and every blockage
# box keeps the groups out. The rows already stop at the macro halos.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_spans {row_box obstacles} {
  set taken {}
  foreach obstacle $obstacles {
    lassign $obstacle x_min y_min x_max y_max
    if {$y_max > [$row_box yMin] && $y_min < [$row_box yMax] && $x_max > [$row_box xMin] && $x_min < [$row_box xMax]} {
      lappend taken [list $x_min $x_max]
    }
  }
  set spans {}
  set from [$row_box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x_min x_max
    if {$x_min > $from} {
      lappend spans [list $from $x_min]
    }
    set from [expr {max($from, $x_max)}]
  }
  if {$from < [$row_box xMax]} {
    lappend spans [list $from [$row_box xMax]]
  }
  return $spans
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [free_spans $box $obstacles]]
}

# tiles
# The core is cut into tiles of about spare_pitch on a side. Each tile that
# holds rows gets one group, on the free stretch of a row nearest its centre.
set core [$block getCoreArea]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / ($spare_pitch * $dbu)))}]
set tile_rows [expr {int(ceil(([$core yMax] - [$core yMin]) / ($spare_pitch * $dbu)))}]
set tile_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($tile_rows)}]

set groups {}
set skipped 0
for {set row_index 0} {$row_index < $tile_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {[$core xMin] + $column * $tile_width}]
    set bottom [expr {[$core yMin] + $row_index * $tile_height}]
    set right [expr {$left + $tile_width}]
    set top [expr {$bottom + $tile_height}]
    set centre_x [expr {($left + $right) / 2.0}]
    set centre_y [expr {($bottom + $top) / 2.0}]

    # nearest free stretch whose group centre stays inside the tile
    set best {}
    set best_distance 1e30
    set index 0
    foreach entry $rows {
      lassign $entry row spans
      set box [$row getBBox]
      set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$row_y < $bottom || $row_y >= $top} {
        incr index
        continue
      }
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      foreach span $spans {
        lassign $span from to
        if {$to - $from < $group_width} {
          continue
        }
        set x [expr {$centre_x - $group_width / 2.0}]
        set x [expr {max($from, min($x, $to - $group_width))}]
        set x [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
        if {$x + $group_width > $to} {
          continue
        }
        set group_x [expr {$x + $group_width / 2.0}]
        if {$group_x < $left || $group_x >= $right} {
          continue
        }
        set distance [expr {abs($group_x - $centre_x) + abs($row_y - $centre_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $index $x]
        }
      }
      incr index
    }
    if {$best eq ""} {
      incr skipped
      continue
    }

    # mark the stretch taken
    lassign $best index x
    lassign [lindex $rows $index] row spans
    set kept {}
    foreach span $spans {
      lassign $span from to
      if {$x >= $from && $x + $group_width <= $to} {
        if {$x > $from} {
          lappend kept [list $from $x]
        }
        if {$x + $group_width < $to} {
          lappend kept [list [expr {$x + $group_width}] $to]
        }
      } else {
        lappend kept $span
      }
    }
    lset rows $index [list $row $kept]
    lappend groups [list $row $x]
  }
}

# cells and ties
# Every spare input is tied by its own group's tie cells, so that a
# metal-only change can cut it free. Outputs stay open. The flop's clock, scan
# input and scan enable are tied low as well, which keeps it off the clock
# tree and out of the scan chains.
set serial 0
foreach group $groups {
  lassign $group row x
  set prefix "$spare_prefix${serial}_"
  set ties [dict create]
  foreach {member master tie} $members {
    if {[$master getType] eq "CORE_TIEHIGH"} {
      dict set ties high [odb::dbNet_create $block "${prefix}high"]
    } elseif {[$master getType] eq "CORE_TIELOW"} {
      dict set ties low [odb::dbNet_create $block "${prefix}low"]
    }
  }
  foreach {member master tie} $members {
    set inst [odb::dbInst_create $block $master "$prefix$member"]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$master getType] eq "CORE_TIEHIGH"} {
        [$inst findITerm [$mterm getName]] connect [dict get $ties high]
      } elseif {[$master getType] eq "CORE_TIELOW"} {
        [$inst findITerm [$mterm getName]] connect [dict get $ties low]
      } elseif {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect [dict get $ties $tie]
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr x [$master getWidth]
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  incr serial
}

# coverage
# The farthest row site from any group, by Manhattan distance between
# centres, sampled every micron along each row.
set centres {}
foreach group $groups {
  lassign $group row x
  set box [$row getBBox]
  lappend centres [list [expr {$x + $group_width / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set farthest 0
set step $dbu
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set nearest 1e30
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
set farthest [expr {$farthest / double($dbu)}]
puts [format "spares: %d groups of %d cells, %.1f um2, in %d of %d tiles; farthest row site %.1f um from a group" \
  [llength $groups] [expr {[llength $members] / 3}] [expr {[llength $groups] * $group_area}] \
  [llength $groups] [expr {$columns * $tile_rows}] $farthest]
if {$farthest > $spare_distance_limit} {
  error [format "a row site lies %.1f um from the nearest spare group, over the %.1f um limit" $farthest $spare_distance_limit]
}
