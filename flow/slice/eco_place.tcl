# ECO placement: new cells in free sites next to their logic, start cells held

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell starts at the mean of the cells it talks to: the driver of
# each input and the loads of each output. Nets of more than
# eco_spread_limit pins pull little and are skipped. Cells that talk only to
# other new cells take their places from them, so the mean is taken a few times.
set eco_spread_limit 16
set new_cells [dict create]
foreach cell $eco_cells {
  dict set new_cells [$cell getName] 1
}
proc pull_of {cell limit} {
  global new_cells spot
  set x 0
  set y 0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > $limit} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] == [$iterm isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      if {[dict exists $new_cells [$inst getName]]} {
        if {![dict exists $spot [$inst getName]]} {
          continue
        }
        lassign [dict get $spot [$inst getName]] other_x other_y
      } else {
        lassign [cell_centre $inst] other_x other_y
      }
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A cell that meets only wide nets takes the mean over them all.
set spot [dict create]
for {set round 0} {$round < 12} {incr round} {
  foreach cell $eco_cells {
    set place [pull_of $cell $eco_spread_limit]
    if {$place eq ""} {
      set place [pull_of $cell 1000000]
    }
    if {$place ne ""} {
      dict set spot [$cell getName] $place
    }
  }
}

# Spots are spread so that no bin of eco_bin um fills past eco_density of its
# row area. On a trial that put every new cell on its spot, one 5 um bin went
# from 62% to 93% of its rows, and the router left 38 markers there after
# three calls.
set wanted $spot
set eco_bin 5.0
set eco_density 0.70
set bin [expr {round($eco_bin * $dbu)}]
set core [$block getCoreArea]
set bins_x [expr {([$core xMax] + $bin - 1) / $bin}]
set bins_y [expr {([$core yMax] + $bin - 1) / $bin}]
proc overlap {low high bin_low bin_high} {
  return [expr {max(0, min($high, $bin_high) - max($low, $bin_low))}]
}
proc add_to_bins {table box scale} {
  upvar $table bins
  global bin
  for {set i [expr {[$box xMin] / $bin}]} {$i <= ([$box xMax] - 1) / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= ([$box yMax] - 1) / $bin} {incr j} {
      set area [expr {double([overlap [$box xMin] [$box xMax] [expr {$i * $bin}] [expr {($i + 1) * $bin}]]) \
        * [overlap [$box yMin] [$box yMax] [expr {$j * $bin}] [expr {($j + 1) * $bin}]]}]
      set key "$i,$j"
      set bins($key) [expr {([info exists bins($key)] ? $bins($key) : 0.0) + $scale * $area}]
    }
  }
}
array set room {}
foreach row [$block getRows] {
  add_to_bins room [$row getBBox] $eco_density
}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  add_to_bins room [$inst getBBox] -1.0
}

foreach cell $eco_cells {
  if {![dict exists $spot [$cell getName]]} {
    continue
  }
  lassign [dict get $spot [$cell getName]] x y
  set area [expr {double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight]}]
  set home_i [expr {$x / $bin}]
  set home_j [expr {$y / $bin}]
  set chosen ""
  for {set ring 0} {$ring < max($bins_x, $bins_y) && $chosen eq ""} {incr ring} {
    set best_distance ""
    for {set i [expr {$home_i - $ring}]} {$i <= $home_i + $ring} {incr i} {
      for {set j [expr {$home_j - $ring}]} {$j <= $home_j + $ring} {incr j} {
        if {max(abs($i - $home_i), abs($j - $home_j)) != $ring || ![info exists room($i,$j)]} {
          continue
        }
        if {$room($i,$j) < $area} {
          continue
        }
        set near_x [expr {max($i * $bin, min($x, ($i + 1) * $bin - 1))}]
        set near_y [expr {max($j * $bin, min($y, ($j + 1) * $bin - 1))}]
        set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set chosen [list $i $j $near_x $near_y]
        }
      }
    }
  }
  if {$chosen eq ""} {
    error "no bin has room for [$cell getName]"
  }
  lassign $chosen i j near_x near_y
  set room($i,$j) [expr {$room($i,$j) - $area}]
  dict set spot [$cell getName] [list $near_x $near_y]
}

set unplaced {}
foreach cell $eco_cells {
  if {![dict exists $spot [$cell getName]]} {
    lappend unplaced [$cell getName]
    continue
  }
  lassign [dict get $spot [$cell getName]] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$cell getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$cell getMaster] getHeight]))}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells connect to no placed cell, such as [lindex $unplaced 0]"
}

# Every start cell stays LOCKED from eco_open to the end of the repair, so
# the legalizer moves only the new ones. A free site beside each new cell
# leaves the router a way into its pins among the routed cells around it.
set_placement_padding -instances $eco_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $eco_cells -left 0 -right 0
check_placement -verbose

# distance from the wanted spot to the legal site
set moves {}
foreach cell $eco_cells {
  lassign [dict get $wanted [$cell getName]] x y
  lassign [$cell getLocation] legal_x legal_y
  lappend moves [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu)}]
}
set moves [lsort -real $moves]
puts [format "placed %d new cells, legalized %.1f um from their spots at the median and %.1f um at most" \
  [llength $moves] [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]
