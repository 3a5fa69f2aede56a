# Hold padding at the ends that the repair leaves short

# repair_timing -hold stops at some AXI and scan ends under the north edge with "no room in the rows"
# (RSZ-9913), though the rows there are under a third full. A buffer put straight in front of each
# such D pin mends them. Ends whose setup slack could not take a buffer are left and counted.
# refresh is the script that brings the parasitics up to date after each round of padding.
proc pad_hold_ends {margin setup_reserve refresh} {
  set block [ord::get_db_block]
  set index 0
  for {set round 0} {$round < 8} {incr round} {
    set padded 0
    set left 0
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port] || [get_property $pin slack_max] < $setup_reserve} {
        incr left
        continue
      }
      while {[$block findInst hold_pad_$index] ne "NULL" || [$block findNet hold_pad_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell $::hold_buffer \
        -buffer_name hold_pad_$index -net_name hold_pad_$index
      incr padded
    }
    if {$padded == 0} {
      if {$left > 0} {
        puts "hold padding: $left ends under the margin are ports or lack the setup slack for a buffer"
      }
      break
    }
    fence_new_cells
    detailed_placement
    uplevel #0 $refresh
    puts [format "hold padding round %d: %d buffers, worst hold %.1f ps" $round $padded [sta::worst_slack -min]]
  }
}

# Slice outputs against their hold budget
# The slice's own hold is met only for a top register that captures its outputs up to a window after
# the slices' mean register arrival. A top register clocked later than that, less the wire from the
# slice pin, misses the budget even where the real path meets hold, so it gets a buffer in front of
# its D pin. The margin is that of each scene, against the slice's mean at the scene's corner.
proc slice_budget_margins {window} {
  global slice_views
  set margins {}
  foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    if {[info exists ::untimed_scenes] && $scene in $::untimed_scenes} {
      continue
    }
    set corner [lindex [split $scene _] end]
    set view $slice_views/verifier_slice_[string tolower $corner].lib
    foreach slice [slice_instances] {
      lassign [clock_pin_arrival clk $slice/clk $scene] early late
      set slew [get_property [get_pins $slice/clk] slew_max_rise]
      lassign [slice_register_latency $slew $view] inner_min inner_max
      set mean [expr {($early + $late + $inner_min + $inner_max) / 2.0}]
      foreach pin [get_pins $slice/*] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        foreach path [find_timing_paths -scene $scene -through $pin -path_delay min -group_path_count 1] {
          set boundary {}
          foreach point [get_property $path points] {
            if {[get_property $point pin] eq $pin} {
              set boundary [get_property $point arrival]
            }
          }
          set wire [expr {[get_property $path arrival] - $boundary}]
          set margin [expr {$mean + $window + $wire - [get_property $path required]}]
          lappend margins [list $margin [get_full_name [get_property $path endpoint]] $scene [get_full_name $pin]]
        }
      }
    }
  }
  return [lsort -real -index 0 $margins]
}

proc pad_slice_budget_ends {window guard setup_reserve} {
  set block [ord::get_db_block]
  set index 0
  for {set round 0} {$round < 8} {incr round} {
    set ends {}
    set left 0
    foreach row [slice_budget_margins $window] {
      lassign $row margin end
      if {$margin >= $guard} {
        break
      }
      set pin [get_pins $end]
      if {$end in $ends} {
        continue
      }
      if {[get_property $pin is_port] || [get_property $pin slack_max] < $setup_reserve} {
        incr left
        continue
      }
      lappend ends $end
    }
    if {[llength $ends] == 0} {
      if {$left > 0} {
        puts "slice budget padding: $left ends under the guard are ports or lack the setup slack for a buffer"
      }
      break
    }
    foreach end $ends {
      while {[$block findInst budget_pad_$index] ne "NULL" || [$block findNet budget_pad_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -load_pins [list $end] -buffer_cell $::hold_buffer \
        -buffer_name budget_pad_$index -net_name budget_pad_$index
    }
    fence_new_cells
    detailed_placement
    puts [format "slice budget padding round %d: %d buffers" $round [llength $ends]]
  }
  set worst [lindex [slice_budget_margins $window] 0]
  puts [format "slice budget: worst margin %.1f ps at %s (%s, through %s)" {*}$worst]
}
