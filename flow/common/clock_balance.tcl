# Clock tree balancing on the timer's late arrivals

# The tree builder reports a few picoseconds of skew on trees that the timer,
# on the same placement, sees spread over 30 ps or more: its model times the
# long upper wires faster than the timer does. The trees are therefore evened
# out afterwards by pads (buffers put in front of a branch), judged by the
# timer's own late arrivals, which are what our clock checks read.

# Arrivals come from the placement, or from the global routes once a stage
# has routed the design and set clock_balance_routes. Edits are then routed
# again incrementally before each reading.
set clock_balance_routes 0

proc update_clock_estimate {} {
  if {$::clock_balance_routes} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

proc clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}

# The net below a tree pin, or "" where the pin is a sink
proc branch_net {iterm} {
  set inst [$iterm getInst]
  if {![clock_cell $inst]} {
    return ""
  }
  set output [$inst getFirstOutput]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      return ""
    }
    set output [$inst findITerm GCLK]
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  return [$output getNet]
}

proc sink_late_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# The latest (or with side "earliest", the earliest) sink below net; with
# skip_pads set, the sinks below a pad are left out.
proc latest_below {net {side latest} {skip_pads 0}} {
  set found ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set below [branch_net $iterm]
    if {$below eq ""} {
      set arrival [sink_late_arrival $iterm]
    } elseif {$skip_pads && [clock_pad [$iterm getInst]]} {
      continue
    } else {
      set arrival [latest_below $below $side $skip_pads]
    }
    if {$arrival ne "" && ($found eq "" || ($side eq "latest" ? $arrival > $found : $arrival < $found))} {
      set found $arrival
    }
  }
  return $found
}

proc insert_pad {iterm master} {
  set block [ord::get_db_block]
  set index 1
  while {[$block findInst clk_pad_$index] ne "NULL"} {
    incr index
  }
  set pad_net [odb::dbNet_create $block clk_pad_${index}_out]
  $pad_net setSigType CLOCK
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_pad_$index]
  [$pad getFirstInput] connect [$iterm getNet]
  [$pad getFirstOutput] connect $pad_net
  $iterm disconnect
  $iterm connect $pad_net
  lassign [[$iterm getInst] getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  return $pad
}

proc remove_pad {pad iterm} {
  set pad_net [[$pad getFirstOutput] getNet]
  set net [[$pad getFirstInput] getNet]
  odb::dbInst_destroy $pad
  $iterm disconnect
  $iterm connect $net
  odb::dbNet_destroy $pad_net
}

# Level by level from the root, every branch whose latest sink comes more
# than threshold before that of its latest sibling gets a pad, so that a pad
# high in the tree moves a whole branch and the latest sink stays where it
# is. A pad's delay depends on what it drives, so pads are tried from the
# slowest cell, and one that takes its branch more than tolerance past the
# latest sibling is swapped for the next faster cell or taken out. Returns
# the number of pads.
proc balance_clock_tree {root_net masters threshold tolerance} {
  set delay {}
  foreach master $masters {
    dict set delay $master 15.0
  }
  set pads 0
  set level [list $root_net]
  while {[llength $level] > 0} {
    update_clock_estimate
    set next {}
    set open {}
    set branches_left {}
    foreach net $level {
      set target ""
      set branches {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set below [branch_net $iterm]
        if {$below eq ""} {
          set arrival [sink_late_arrival $iterm]
        } else {
          set arrival [latest_below $below]
          if {$arrival ne ""} {
            lappend branches $iterm $below
            lappend next $below
          }
        }
        if {$arrival ne "" && ($target eq "" || $arrival > $target)} {
          set target $arrival
        }
      }
      foreach {iterm below} $branches {
        lappend open [list $iterm $below $target "" ""]
        lappend branches_left [list $iterm $below $target]
      }
    }

    for {set round 0} {$round < 8 && [llength $open] > 0} {incr round} {
      set waiting {}
      foreach entry $open {
        lassign $entry iterm below target pad before
        set arrival [latest_below $below]
        if {$pad ne ""} {
          set master [[$pad getMaster] getName]
          puts [format "pad %s before %s: %.1f to %.1f ps, latest sibling %.1f ps" $master \
            [[$iterm getInst] getName] $before $arrival $target]
          dict set delay $master [expr {([dict get $delay $master] + $arrival - $before) / 2.0}]
          if {$arrival > $target + $tolerance} {
            set faster [expr {[lsearch -exact $masters $master] + 1}]
            remove_pad $pad $iterm
            incr pads -1
            if {$faster < [llength $masters]} {
              set pad [insert_pad $iterm [lindex $masters $faster]]
              incr pads
              lappend waiting [list $iterm $below $target $pad $before]
            }
            continue
          }
        }
        set need [expr {$target - $arrival}]
        if {$need <= $threshold} {
          continue
        }
        foreach master $masters {
          if {[dict get $delay $master] <= $need + $tolerance} {
            set pad [insert_pad $iterm $master]
            incr pads
            lappend waiting [list $iterm $below $target $pad $arrival]
            break
          }
        }
      }
      set open $waiting
      update_clock_estimate
    }

    # Branches that still wait by less than the smallest pad are slowed by
    # taking their first buffer down a size or two.
    set slow {}
    foreach entry $branches_left {
      lassign $entry iterm below target
      if {$target - [latest_below $below] > $threshold} {
        lappend slow [list $iterm $below $target "" 0]
      }
    }
    for {set round 0} {$round < 3 && [llength $slow] > 0} {incr round} {
      set waiting {}
      foreach entry $slow {
        lassign $entry iterm below target before steps
        set inst [$iterm getInst]
        if {$before ne ""} {
          if {[latest_below $below] > $target + $tolerance} {
            $inst swapMaster [[ord::get_db] findMaster $before]
            continue
          }
          if {$target - [latest_below $below] <= $threshold} {
            continue
          }
        }
        set smaller [smaller_buffer [[$inst getMaster] getName]]
        if {$smaller eq "" || $steps >= 2} {
          continue
        }
        set before [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $smaller]
        lappend waiting [list $iterm $below $target $before [expr {$steps + 1}]]
      }
      set slow $waiting
      update_clock_estimate
    }
    set level $next
  }
  return $pads
}

# The next weaker buffer of the same flavour, down to BUFx4
proc smaller_buffer {master} {
  set sizes {BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4}
  if {![regexp {^(BUFx[0-9]+f?)(_.*)$} $master -> size flavour]} {
    return ""
  }
  set at [lsearch -exact $sizes $size]
  if {$at < 0 || $at + 1 >= [llength $sizes]} {
    return ""
  }
  foreach candidate [lrange $sizes [expr {$at + 1}] end] {
    if {[[ord::get_db] findMaster $candidate$flavour] ne "NULL"} {
      return $candidate$flavour
    }
  }
  return ""
}

proc larger_cell {master} {
  if {[string match ICG* $master]} {
    set sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    set pattern {^(ICGx[0-9])(_.*)$}
  } else {
    set sizes {BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set pattern {^(BUFx[0-9]+f?)(_.*)$}
  }
  if {![regexp $pattern $master -> size flavour]} {
    return ""
  }
  set at [lsearch -exact $sizes $size]
  if {$at < 0} {
    return ""
  }
  foreach candidate [lrange $sizes [expr {$at + 1}] end] {
    if {[[ord::get_db] findMaster $candidate$flavour] ne "NULL"} {
      return $candidate$flavour
    }
  }
  return ""
}

# Clock cells from the root down to a sink pin
proc cells_above {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst getFirstInput]}]
    set net [$input getNet]
  }
  return $chain
}

# Returns the latest clocked sink and its arrival, and how many sinks the
# clock reaches.
proc latest_sink {} {
  set latest ""
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      incr count
      if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest [list $pin $arrival]
      }
    }
  }
  return [list {*}$latest $count]
}

# True where no sink comes later than cap and the clock still reaches count sinks
proc none_later {cap count} {
  lassign [latest_sink] pin arrival reached
  return [expr {$arrival <= $cap + 0.1 && $reached == $count}]
}

# Returns up to three tree nets, nearest first, that a buffer could hang from
# instead. Each is in the same gated branch, driven within reach (um) and at
# least 10 ps before the buffer's own feed, and not below the buffer itself.
proc earlier_feeds {inst reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set feed [[$inst getFirstInput] getNet]
  set domain [gate_domain $feed]
  set feed_driver [$feed getFirstOutput]
  set feed_pin [get_pins -quiet "[[$feed_driver getInst] getName]/[[$feed_driver getMTerm] getName]"]
  set feed_arrival [get_property $feed_pin arrival_max_rise]
  lassign [$inst getLocation] x y
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $feed} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach * $dbu || [$driver getInst] eq $inst || [gate_domain $net] ne $domain || \
        $inst in [cells_above [[$driver getInst] getFirstInput]]} {
      continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > $feed_arrival - 10.0} {
      continue
    }
    lappend found [list $net $distance]
  }
  return [lmap entry [lrange [lsort -integer -index 1 $found] 0 2] {lindex $entry 0}]
}

# A buffer whose only load was hung elsewhere is left driving nothing. Takes
# out such buffers from net upwards, with their nets, and returns them.
proc remove_idle_buffers {net} {
  set removed {}
  while {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set feed [[$inst getFirstInput] getNet]
    lappend removed $inst
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $feed
  }
  return $removed
}

# Median of a tree buffer's driver and loads, where its wires are shortest
proc tree_cell_centre {inst} {
  set xs {}
  set ys {}
  set driver [[[$inst getFirstInput] getNet] getFirstOutput]
  set pins [list $driver]
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  foreach pin $pins {
    if {$pin eq "NULL"} {
      continue
    }
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# A buffer that drives one clock cell a short way off is a repeater that the
# tree builder added to even out its own model. On the way to the latest sink
# each such buffer is bypassed, every other buffer is tried at the median of
# its driver and loads, and each clock cell is then tried one size up.
# A change is kept where that sink comes earlier by it and no other sink
# comes later than it was. Each round takes the latest sink anew, and the
# rounds end when its path can be sped up no further. Returns the number of
# changes kept.
proc shorten_latest_path {root_net rounds bypass_reach rehang_reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kept 0
  set bypassed {}
  for {set round 0} {$round < $rounds} {incr round} {
    update_clock_estimate
    lassign [latest_sink] pin best count
    set cap $best
    set chain [cells_above [$block findITerm [get_full_name $pin]]]
    set changed 0
    foreach inst [lrange $chain 1 end] {
      set output [$inst getFirstOutput]
      set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {![string match BUF* [[$inst getMaster] getName]] || [llength $loads] != 1 || \
          ![clock_cell [[lindex $loads 0] getInst]]} {
        continue
      }
      lassign [$inst getLocation] x y
      lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
      if {abs($x - $load_x) + abs($y - $load_y) > $bypass_reach * $dbu} {
        continue
      }
      set load [lindex $loads 0]
      set input_net [[$inst getFirstInput] getNet]
      $load disconnect
      $load connect $input_net
      update_clock_estimate
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $best - 0.5 && [none_later $cap $count]} {
        set best $arrival
        lappend bypassed $inst
        set net [$output getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr kept
        incr changed
      } else {
        $load disconnect
        $load connect [$output getNet]
      }
    }
    foreach inst [lrange $chain 2 end] {
      if {$inst in $bypassed || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input [$inst getFirstInput]
      set feed [$input getNet]
      set original $feed
      foreach candidate [earlier_feeds $inst $rehang_reach] {
        $input disconnect
        $input connect $candidate
        update_clock_estimate
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $best - 0.5 && [none_later $cap $count]} {
          set best $arrival
          set feed $candidate
          incr kept
          incr changed
        } else {
          $input disconnect
          $input connect $feed
        }
      }
      if {$feed ne $original} {
        lappend bypassed {*}[remove_idle_buffers $original]
      }
    }
    foreach inst [lrange $chain 1 end] {
      if {$inst in $bypassed || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      lassign [tree_cell_centre $inst] centre_x centre_y
      if {abs($x - $centre_x) + abs($y - $centre_y) < 2 * $dbu} {
        continue
      }
      $inst setLocation $centre_x $centre_y
      update_clock_estimate
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $best - 0.5 && [none_later $cap $count]} {
        set best $arrival
        incr kept
        incr changed
      } else {
        $inst setLocation $x $y
      }
    }
    foreach inst [lrange $chain 1 end] {
      if {$inst in $bypassed} {
        continue
      }
      set master [[$inst getMaster] getName]
      set larger [larger_cell $master]
      if {$larger eq ""} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $larger]
      update_clock_estimate
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $best - 0.5 && [none_later $cap $count]} {
        set best $arrival
        incr kept
        incr changed
      } else {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    }
    if {$changed == 0} {
      break
    }
  }
  update_clock_estimate
  return $kept
}

# Twice the spacing on every clock net, and twice the width as well on the
# nets above the leaves, with free sites beside every cell of the tree. The
# rules clock_trunk and clock_leaf are made with the tree.
proc rule_clock_tree {padding} {
  set block [ord::get_db_block]
  set ruled 0
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set rule clock_leaf
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [branch_net $iterm] ne "" && \
          ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set rule clock_trunk
      }
    }
    assign_ndr -ndr $rule -net [$net getName]
    incr ruled
    set driver [[$net getFirstOutput] getInst]
    if {[clock_cell $driver]} {
      lappend cells $driver
    }
  }
  set_placement_padding -instances $cells -left $padding -right $padding
  return $ruled
}

# Late arrivals at every register and memory clock pin, as our clock checks
# read them, written to a file with the latest first. Returns {latest
# earliest}.
proc report_late_arrivals {file_name} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend sinks [list [get_full_name $pin] $arrival]
    }
  }
  set sinks [lsort -real -decreasing -index 1 $sinks]
  set listing [open $file_name w]
  puts $listing "# sink late_ps"
  foreach sink $sinks {
    puts $listing [format "%-70s %8.1f" {*}$sink]
  }
  close $listing
  set latest [lindex $sinks 0 1]
  set earliest [lindex $sinks end 1]
  puts [format "late clock arrivals over %d sinks: latest %.1f, earliest %.1f, spread %.1f ps" [llength $sinks] \
    $latest $earliest [expr {$latest - $earliest}]]
  return [list $latest $earliest]
}

# The clock gate or root net that a tree net hangs from
proc gate_domain {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
}

# A sink that comes more than reach ps after the median of its leaf sits far
# from the rest of the leaf's cluster. It moves to the nearest leaf buffer of
# the same gated branch, so that the leaf's own latest sink stands for all of
# them when the tree is padded. Returns the number of sinks moved.
proc rehome_far_sinks {reach} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[branch_net $iterm] ne ""} {
          set sinks {}
          break
        }
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $net [$driver getInst] $sinks [gate_domain $net]]
    }
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks domain
    set arrivals [lsort -real [lmap iterm $sinks {sink_late_arrival $iterm}]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    foreach iterm $sinks {
      if {[sink_late_arrival $iterm] <= $median + $reach} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set nearest ""
      foreach other $leaves {
        lassign $other other_net other_driver other_sinks other_domain
        if {$other_net eq $net || $other_domain ne $domain} {
          continue
        }
        lassign [$other_driver getLocation] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $other_net
          set best $distance
        }
      }
      lassign [$driver getLocation] driver_x driver_y
      if {$nearest ne "" && $best < abs($x - $driver_x) + abs($y - $driver_y)} {
        $iterm disconnect
        $iterm connect $nearest
        incr moved
      }
    }
  }
  update_clock_estimate
  return $moved
}

# Takes out a pad and hangs its loads on the net that fed it, which it returns
proc take_out_pad {pad} {
  set input_net [[$pad getFirstInput] getNet]
  set output_net [[$pad getFirstOutput] getNet]
  set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  return $input_net
}

# Takes out every pad, so that a tree can be sped up and evened out afresh on
# better estimates. Returns the number of pads taken out.
proc remove_clock_pads {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![clock_pad $inst]} {
      continue
    }
    take_out_pad $inst
    incr removed
  }
  return $removed
}

# Pads on the extracted route
# Pads are set on the estimates of global routes, which time the long wires
# of a tree slower than extraction does, while a pad's delay is nearly all
# cell delay. On the extracted route a padded branch therefore lands later
# than the branches that it was matched to: in the slice of release 2.0's
# first build the latest sink stood behind eight pads, 11 ps after the latest
# sink with no pad above it. Working up from the sinks, a pad whose branch
# ends after that unpadded latest sink is marked where the branch would end
# nearer to it without the pad, or where the branch's earliest sink would
# still come no earlier than the tree's earliest sink, so that the spread of
# the tree does not grow. The branches above count a marked pad as taken out.

proc clock_pad {inst} {
  return [string match clk_pad_* [$inst getName]]
}

# Returns the latest and the earliest sink below net once the pads marked in
# the global trimmed_pads are out, and marks more where they end past limit
# (see above); floor is the tree's earliest sink.
proc mark_late_pads {net limit floor} {
  set latest ""
  set earliest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set below [branch_net $iterm]
    if {$below eq ""} {
      set late [sink_late_arrival $iterm]
      set early $late
    } else {
      lassign [mark_late_pads $below $limit $floor] late early
      set inst [$iterm getInst]
      if {$late ne "" && [clock_pad $inst] && $late > $limit} {
        set delay [expr {[sink_late_arrival [$inst getFirstOutput]] - [sink_late_arrival $iterm]}]
        if {$late - $limit > $delay / 2.0 || $early - $delay >= $floor} {
          lappend ::trimmed_pads [list $inst $delay]
          set late [expr {$late - $delay}]
          set early [expr {$early - $delay}]
        }
      }
    }
    if {$late ne "" && ($latest eq "" || $late > $latest)} {
      set latest $late
    }
    if {$early ne "" && ($earliest eq "" || $early < $earliest)} {
      set earliest $early
    }
  }
  return [list $latest $earliest]
}

# Takes out the pads of the tree from root_net that end past its latest
# unpadded sink, inside an open incremental route, and takes out the wires of
# the nets that now drive their loads. Returns the latest unpadded sink, the
# latest sink before, the expected latest sink after, and the pads taken out.
proc trim_late_pads {root_net} {
  set ::trimmed_pads {}
  set limit [latest_below $root_net latest 1]
  set before [latest_below $root_net]
  set after [lindex [mark_late_pads $root_net $limit [latest_below $root_net earliest]] 0]
  foreach entry $::trimmed_pads {
    lassign $entry pad delay
    puts [format "pad %s taken out, %.1f ps" [$pad getName] $delay]
    set input_net [take_out_pad $pad]
    set wire [$input_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list $limit $before $after [llength $::trimmed_pads]]
}
