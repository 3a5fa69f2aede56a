# Clock network helpers of the top: roots, hand-placed buffers, arrivals and the insertion report

# The net that a clock port's input buffer drives, where the tree starts.
proc clock_root_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "clock port $port drives [llength $loads] pins, not one port buffer"
  }
  return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
}

proc add_clock_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer getFirstInput] connect $input_net
  [$buffer getFirstOutput] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# {early late} of the rising clock edge at a pin, in ps from the port. A session with several scenes
# must name one.
proc clock_pin_arrival {clock pin {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text [list report_arrival {*}$options -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "$clock does not reach $pin"
  }
  return [list $early $late]
}

# {pin early late} of every register and copy of a clock at the top. A slice's timing view can make
# its clock pin look like a register's, so block pins are left out here.
proc top_sink_arrivals {clock} {
  set sinks {}
  foreach sink [clock_sink_arrivals $clock] {
    set cell [get_cells -of_objects [get_pins [lindex $sink 0]]]
    if {[get_property $cell ref_name] ne "verifier_slice"} {
      lappend sinks $sink
    }
  }
  if {[llength $sinks] == 0} {
    error "no register of $clock has a propagated arrival"
  }
  return $sinks
}

# {max mean min late} over the sinks of a clock, nominal (midway between early and late) but for
# late, which is the latest late arrival.
proc sink_figures {sinks} {
  set nominal [lmap sink $sinks {expr {([lindex $sink 1] + [lindex $sink 2]) / 2.0}}]
  set mean [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
  set late [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
  return [list [tcl::mathfunc::max {*}$nominal] $mean [tcl::mathfunc::min {*}$nominal] $late]
}

proc mean_register_arrival {clock} {
  return [lindex [sink_figures [top_sink_arrivals $clock]] 1]
}

proc slice_instances {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "verifier_slice"} {
      lappend slices [$inst getName]
    }
  }
  return [lsort $slices]
}

# Clock pin to register latency inside the slice, {min max source} in ps at the given clock slew,
# from the clock tree paths of the slice's Liberty view, the first corner's unless lib names another.
# Before the view exists the plan's figure stands in for both.
proc slice_register_latency {slew {lib ""}} {
  global block_libs slice_latency_estimate
  if {[llength $block_libs] == 0} {
    return [list $slice_latency_estimate $slice_latency_estimate estimate]
  }
  if {$lib eq ""} {
    set lib [lindex $block_libs 0]
  }
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "$lib gives no time unit of 1ps or 1ns"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text pin_at]} {
    error "$lib has no clk pin"
  }
  set found {}
  foreach kind {min max} {
    set at [string first ${kind}_clock_tree_path $text [lindex $pin_at 0]]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "$lib has no $kind clock tree path on clk"
    }
    if {![regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
      error "$lib has no index for $template"
    }
    lappend found [expr {$scale * [interpolate [split $index ,] [split $values ,] [expr {$slew / $scale}]]}]
  }
  return [list {*}$found view]
}

proc interpolate {points values x} {
  if {[llength $points] == 1 || $x <= [lindex $points 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $points]} {incr i} {
    set x1 [lindex $points $i]
    if {$x <= $x1 || $i == [llength $points] - 1} {
      set x0 [lindex $points [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * min(1.0, ($x - $x0) / ($x1 - $x0))}]
    }
  }
}

# Mean clock pin to register latency inside the slice at the slow corner, from the slice's own report
# of every sink (SLICE_SINKS), or, without one, the middle of the view's earliest and latest clock tree
# paths. The middle is no mean where the registers are not spread evenly: on run S16 the slice's port
# registers came early, the middle read 16 ps below the mean, and the top's registers balanced to it
# left 228 slice input budgets short of hold by up to 4.8 ps at FF.
proc slice_inner_mean {slew} {
  if {[info exists ::env(SLICE_SINKS)] && [file exists $::env(SLICE_SINKS)]} {
    set file [open $::env(SLICE_SINKS)]
    set total 0.0
    set count 0
    foreach line [split [read $file] \n] {
      if {[regexp {^(\S+/CLK)\s+([-0-9.]+)\s+([-0-9.]+)$} $line -> pin early late]} {
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
      }
    }
    close $file
    if {$count == 0} {
      error "$::env(SLICE_SINKS) lists no register clock pin"
    }
    return [expr {$total / $count}]
  }
  lassign [slice_register_latency $slew] inner_min inner_max
  return [expr {($inner_min + $inner_max) / 2.0}]
}

# Mean register arrival of the slices: each pin's arrival plus the mean latency inside the slice.
proc slice_register_mean {} {
  set means {}
  foreach slice [slice_instances] {
    lassign [clock_pin_arrival clk $slice/clk] early late
    set inner [slice_inner_mean [get_property [get_pins $slice/clk] slew_max_rise]]
    lappend means [expr {($early + $late) / 2.0 + $inner}]
  }
  return [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
}

# Insertion of both clocks at the slow corner, written to a report. Every slice pin and the slice's
# registers behind it through the view's latency, the top's registers and copies, and axi_clk
# against the mean of the top's own clk registers.
proc report_top_clocks {file_name} {
  set report [open $file_name w]
  puts $report "clock insertion at the slow corner, ps from the clock port (nominal, between early and late)"
  puts $report "slice registers from the clock tree paths of the slice view at each pin's slew"
  puts $report ""
  puts $report [format "%-10s %9s %9s %9s %9s %9s %12s" instance pin_early pin_late nominal slew inside latest_reg]
  set pin_values {}
  set pin_latest 0.0
  set latest_register 0.0
  set slice_high 0.0
  set slice_low 1e9
  set slice_means {}
  foreach slice [slice_instances] {
    lassign [clock_pin_arrival clk $slice/clk] early late
    set slew [get_property [get_pins $slice/clk] slew_max_rise]
    lassign [slice_register_latency $slew] inner_min inner_max source
    set nominal [expr {($early + $late) / 2.0}]
    set latest [expr {$late + $inner_max}]
    lappend pin_values $nominal
    lappend slice_means [expr {$nominal + [slice_inner_mean $slew]}]
    set pin_latest [expr {max($pin_latest, $late)}]
    set latest_register [expr {max($latest_register, $latest)}]
    set slice_high [expr {max($slice_high, $nominal + $inner_max)}]
    set slice_low [expr {min($slice_low, $nominal + $inner_min)}]
    puts $report [format "%-10s %9.1f %9.1f %9.1f %9.1f %4.0f-%-4.0f %12.1f" $slice $early $late $nominal $slew \
      $inner_min $inner_max $latest]
  }
  puts $report "inside the slice: $source"
  set pin_max [tcl::mathfunc::max {*}$pin_values]
  set pin_min [tcl::mathfunc::min {*}$pin_values]
  set slice_mean [expr {[tcl::mathop::+ {*}$slice_means] / [llength $slice_means]}]
  puts $report [format "slice pins: latest late %.1f, spread %.1f" $pin_latest [expr {$pin_max - $pin_min}]]
  puts $report [format "slice registers: mean %.1f, latest late %.1f" $slice_mean $latest_register]

  puts $report ""
  set top {}
  foreach clock {clk axi_clk} {
    set sinks [lsort -real -decreasing -index 2 [top_sink_arrivals $clock]]
    lassign [sink_figures $sinks] max mean min late
    dict set top $clock [list $max $mean $min]
    puts $report [format "%-8s top registers and copies: max %.1f, mean %.1f, min %.1f, spread %.1f, latest late %.1f" \
      $clock $max $mean $min [expr {$max - $min}] $late]
    set listing [open [file rootname $file_name].$clock.txt w]
    puts $listing "# sink early_ps late_ps"
    foreach sink $sinks {
      puts $listing [format "%-70s %8.1f %8.1f" {*}$sink]
    }
    close $listing
  }
  lassign [dict get $top clk] clk_max clk_mean clk_min
  lassign [dict get $top axi_clk] axi_max axi_mean axi_min
  set skew [expr {max($clk_max, $slice_high) - min($clk_min, $slice_low)}]
  puts $report ""
  puts $report [format "top clk mean against slice register mean: %+.1f" [expr {$clk_mean - $slice_mean}]]
  puts $report [format "axi_clk mean against top clk mean:       %+.1f" [expr {$axi_mean - $clk_mean}]]
  puts $report [format "clk skew across both levels (nominal):    %.1f" $skew]
  close $report

  set file [open $file_name]
  puts [read $file]
  close $file
  return [list $pin_latest $latest_register [expr {$clk_mean - $slice_mean}] [expr {$axi_mean - $clk_mean}] $skew]
}
