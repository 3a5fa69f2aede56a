# ECO scan: each new flop joins a chain between two inner flops of its own gated clock

# chains of the start database, from scan_in to scan_out
set chain_ids {}
set listing [open $::env(ECO_START_CHAINS)]
foreach line [split [read $listing] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain in_port out_port length]} {
    lappend chain_ids $chain
    set chain_ports($chain) [list $in_port $out_port]
    set chain_members($chain) {}
  } elseif {[regexp {^\s+(\S+)$} $line -> member]} {
    lappend chain_members($chain) $member
  }
}
close $listing
if {[llength $chain_ids] == 0} {
  error "no chains in $::env(ECO_START_CHAINS)"
}

# The clock gate or port behind a flop, through the buffers of the tree
proc clock_origin {inst} {
  set net [[pin_of $inst CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : ""}]
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Each new flop goes between a flop and its successor, both clocked by the new
# flop's own gate and neither at an end of its chain. The path from the last
# flop to scan_out and from scan_in to the first have narrow windows in
# mission mode and were timed in the start layout, so they stay. Among
# the links within scan_reach of the new flop, the shortest chain takes it,
# so that the chains stay even.
set scan_reach 15.0
set origin_of [dict create]
set inserted {}
foreach flop $new_flops {
  set name [$flop getName]
  set gate [dict get $clock_source $name]
  lassign [cell_centre $flop] x y
  set candidates {}
  foreach chain $chain_ids {
    set members $chain_members($chain)
    set length [llength $members]
    for {set index 1} {$index < $length - 2} {incr index} {
      set pair [lrange $members $index [expr {$index + 1}]]
      set same 1
      foreach member $pair {
        if {![dict exists $origin_of $member]} {
          dict set origin_of $member [clock_origin [eco_instance $member]]
        }
        if {[dict get $origin_of $member] ne $gate} {
          set same 0
        }
      }
      if {!$same} {
        continue
      }
      lassign [cell_centre [eco_instance [lindex $pair 0]]] member_x member_y
      set distance [expr {(abs($member_x - $x) + abs($member_y - $y)) / double($dbu)}]
      lappend candidates [list $chain $index $distance $length]
    }
  }
  if {[llength $candidates] == 0} {
    error "no chain has two inner flops on $gate next to each other for $name"
  }
  set nearest [lindex [lsort -real -index 2 $candidates] 0]
  set reach [expr {max($scan_reach, [lindex $nearest 2])}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate chain index distance length
    if {$distance > $reach} {
      continue
    }
    if {$best eq "" || $length < [lindex $best 3]
        || ($length == [lindex $best 3] && $distance < [lindex $best 2])} {
      set best $candidate
    }
  }
  lassign $best chain index distance
  set previous [eco_instance [lindex $chain_members($chain) $index]]
  set next [eco_instance [lindex $chain_members($chain) [expr {$index + 1}]]]

  # The new flop takes over the net that fed the successor, hold buffers
  # included, and the successor then shifts from the new flop.
  set shift_pin [pin_of $next SI]
  set shift_net [$shift_pin getNet]
  if {$shift_net eq "NULL"} {
    error "[$next getName] has no scan input"
  }
  touch $shift_net
  $shift_pin disconnect
  [pin_of $flop SI] connect $shift_net
  $shift_pin connect [[pin_of $flop QN] getNet]
  [pin_of $flop SE] connect [[pin_of $previous SE] getNet]
  touch [[pin_of $flop QN] getNet]
  touch [[pin_of $flop SE] getNet]
  dict set origin_of $name $gate

  set chain_members($chain) [linsert $chain_members($chain) [expr {$index + 1}] $name]
  lappend inserted [format "%-60s chain %d position %d between %s and %s (%.1f um away)" $name $chain \
    [expr {$index + 1}] [$previous getName] [$next getName] $distance]
}

set listing [open $results/scan_chains.txt w]
puts $listing "# chain scan_in scan_out length, then its flops from scan_in to scan_out"
puts $listing "# each QN drives the next SI, so every flop inverts the shifted bit"
foreach chain $chain_ids {
  lassign $chain_ports($chain) in_port out_port
  puts $listing "chain $chain $in_port $out_port [llength $chain_members($chain)]"
  foreach member $chain_members($chain) {
    puts $listing "  $member"
  }
}
close $listing

puts "scan: [llength $inserted] new flops stitched"
foreach line $inserted {
  puts "  $line"
}
foreach chain $chain_ids {
  puts "  chain $chain: [llength $chain_members($chain)] flops"
}
