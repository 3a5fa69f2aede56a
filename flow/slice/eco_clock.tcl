# ECO clock: each new flop hangs on a leaf of its gate's or port's tree, chosen by measured arrival

proc clock_nets_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[clock_nets_below $output]
      }
    }
  }
  return $nets
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# late arrival of every sink in the start's insertion report (func_SS, extracted)
set sink_arrival [dict create]
set listing [open $results/reports/start.sinks.txt]
foreach line [split [read $listing] "\n"] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)$} $line -> pin early late]} {
    dict set sink_arrival $pin $late
  }
}
close $listing
set start_latest [tcl::mathfunc::max {*}[dict values $sink_arrival]]

# A leaf's arrival is the latest of its sinks. A new flop is expected at its
# leaf's arrival plus clock_wire_delay for each um from the leaf's buffer,
# and takes the nearest leaf at which that stays clock_late_guard below the
# slice's latest sink, because the latest sink sets both the insertion delay
# and the spread. On a routed trial a flop hung 41 um from a leaf of 288.3 ps
# arrived at 301.1 ps, of which 4.3 ps was the shift of the whole gated tree.
# A leaf takes at most clock_leaf_new new flops and keeps fewer than
# clock_leaf_limit sinks, a few above the tree builder's cluster size.
set clock_wire_delay 0.2
set clock_late_guard 3.0
set clock_leaf_new 4
set clock_leaf_limit [expr {$cts_cluster_size + 4}]
set new_on_leaf [dict create]
proc leaf_arrival {net} {
  global sink_arrival
  set latest ""
  foreach iterm [clock_sinks $net] {
    set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[dict exists $sink_arrival $pin]} {
      set arrival [dict get $sink_arrival $pin]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

set hung {}
foreach flop $new_flops {
  set name [$flop getName]
  set source [dict get $clock_source $name]
  set gate [$block findInst $source]
  set port [$block findBTerm $source]
  if {$gate ne "NULL"} {
    set root [[pin_of $gate GCLK] getNet]
  } elseif {$port ne "NULL"} {
    set root [$port getNet]
  } else {
    error "clock source $source of $name is neither a clock gate nor a port of the layout"
  }

  lassign [cell_centre $flop] x y
  set best ""
  foreach net [clock_nets_below $root] {
    set sinks [llength [clock_sinks $net]]
    if {$sinks == 0 || $sinks >= $clock_leaf_limit} {
      continue
    }
    if {[dict exists $new_on_leaf [$net getName]] && [dict get $new_on_leaf [$net getName]] >= $clock_leaf_new} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set arrival [leaf_arrival $net]
    if {$arrival eq ""} {
      continue
    }
    lassign [cell_centre $driver] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set expected [expr {$arrival + $clock_wire_delay * $distance}]
    if {$expected > $start_latest - $clock_late_guard} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance $driver $arrival $expected]
    }
  }
  if {$best eq ""} {
    error "no leaf under $source can take $name $clock_late_guard ps before the latest sink"
  }
  lassign $best net distance driver arrival expected
  [pin_of $flop CLK] connect $net
  touch $net
  dict incr new_on_leaf [$net getName]
  lappend hung [format "%-60s %-28s %5.1f um away, %d sinks now, %.1f ps at the start, %.1f ps expected" \
    $name [$net getName] $distance [llength [clock_sinks $net]] $arrival $expected]
}

puts [format "clock: %d new flops on leaves of their clock trees, latest sink of the start %.1f ps" \
  [llength $hung] $start_latest]
foreach line $hung {
  puts "  $line"
}
