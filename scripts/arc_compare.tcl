# Port figures of salado_mv from flat timing, or port slacks from the top alone, for arc_compare.py

set_thread_count $::env(ARCS_THREADS)

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# block-level slacks
# The top is read with the slices by their views, parasitics first and then the committed constraints, as
# sign-off reads it, so that the port delays count from the same register as in sign-off.
if {$::env(ARCS_SESSION) eq "top"} {
  set env(PNR_THREADS) $::env(ARCS_THREADS)
  source flow/top/settings.tcl
  set corner $::env(ARCS_CORNER)
  set liberty_corners [list $corner]
  set block_libs [list $::env(ARCS_SLICE_LIB)]
  source flow/common/libraries.tcl
  source flow/common/design.tcl
  set stage $::env(ARCS_STAGE)
  load_stage $stage
  suppress_message STA 1062
  read_spef $results/$stage.spef
  set ::clock_tree_built 1
  read_constraints
  read_spef $results/$stage.spef
  set_propagated_clock [all_clocks]

  set out [open $::env(ARCS_OUT).part w]
  puts $out "corner $corner"
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set ends [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set slack ""
      foreach end $ends {
        if {$slack eq "" || [$end slack] < $slack} {
          set slack [$end slack]
        }
      }
      if {$slack ne ""} {
        puts $out "slack $name [expr {$delay eq "max" ? "setup" : "hold"}] [ps $slack]"
      }
    }
  }
  puts $out "end"
  close $out
  file rename -force $::env(ARCS_OUT).part $::env(ARCS_OUT)
  puts "block-level port slacks at $corner in $::env(ARCS_OUT)"
  exit
}

source scripts/flat_design.tcl

set out_path $::env(ARCS_OUT)
set path_count 20

# The port delays of the committed constraints count from a register's clock arrival, and a driving cell
# adds its own delay at every input, clocks included. Each figure is therefore taken between the points
# at the data port and at the clock port, so that it counts from the pins as the views do.
set clock_pins {}
foreach clock [all_clocks] {
  dict set clock_pins [get_name $clock] [get_full_name [get_property $clock sources]]
}

proc clock_pin_of {clock} {
  global clock_pins
  return [dict get $clock_pins [get_name $clock]]
}

set out [open $out_path.part w]
puts $out "corner $corner"

# port slews and loads
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set slews {}
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend slews [format %.3f [get_property $port $property]]
  }
  set load -
  if {[get_property $port direction] eq "output"} {
    set load [format %.3f [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]]
  }
  puts $out "port $name [get_property $port direction] $load [join $slews]"
}

# inputs: setup and hold over their endpoints
# The figure and the slack of an end differ by the port's budget and by its drive delay, which differs
# between rise and fall, so several ends of each clock are taken and the largest figure is kept.
set figures {}
set clock_port_arrival {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count $path_count \
        -endpoint_path_count 1]
      foreach end $ends {
        set endpoint [get_full_name [$end pin]]
        set clock_path [$end target_clk_path]
        # A set_max_delay that ends at a register keeps that register's setup check and capture clock.
        if {![$end is_check] && !([$end is_path_delay] && $clock_path ne "NULL" && [$end check_role] eq $check)} {
          puts $out "other $name $check $transition $endpoint"
          continue
        }
        set data_path [lindex [$end points] 0]
        if {[get_full_name [$data_path pin]] ne $name} {
          error "the path from $name to $endpoint does not start at the port"
        }
        set data [expr {[$end data_arrival_time] - [$data_path arrival]}]
        set clock_start [$clock_path start_path]
        set clock_pin [clock_pin_of [$end target_clk]]
        if {[get_full_name [$clock_start pin]] ne $clock_pin} {
          error "the clock path to $endpoint does not start at $clock_pin"
        }
        set latency [expr {[$clock_path arrival] - [$clock_start arrival]}]
        # The capture clock is early for setup and late for hold.
        set side [expr {$delay eq "max" ? "min" : "max"}]
        dict lappend clock_port_arrival $clock_pin,$side [$clock_start arrival]
        if {$delay eq "max"} {
          set figure [expr {$data - $latency + [$end margin]}]
        } else {
          set figure [expr {$latency + [$end margin] - $data}]
        }
        set key "$name $check $transition $clock_pin"
        if {![dict exists $figures $key] || $figure > [lindex [dict get $figures $key] 0]} {
          dict set figures $key [list $figure $endpoint]
        }
      }
    }
  }
}
dict for {key value} $figures {
  puts $out "figure $key [ps [lindex $value 0]] [lindex $value 1]"
}

# clock port arrivals, one for each clock and side
set launch_arrival {}
dict for {key values} $clock_port_arrival {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$high - $low > 1e-15} {
    error "the arrival at clock port $key varies from [ps $low] to [ps $high] ps"
  }
  dict set launch_arrival $key $low
  lassign [split $key ,] clock_pin side
  puts $out "clock $clock_pin $side [ps $low]"
}

# outputs: latest and earliest arrival from the clock pin
# A launch for max is late and one for min early, as the capture clocks of hold and setup above.
set figures {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach delay {max min} {
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count $path_count \
        -endpoint_path_count 1]
      foreach end $ends {
        set start [get_full_name [[lindex [$end points] 0] pin]]
        if {![$end is_output_delay] || [$end source_clk] eq "NULL"} {
          puts $out "other $name $delay $transition $start"
          continue
        }
        set clock_pin [clock_pin_of [$end source_clk]]
        if {![dict exists $launch_arrival $clock_pin,$delay]} {
          error "no input path gave the $delay arrival at clock port $clock_pin"
        }
        set figure [expr {[$end data_arrival_time] - [dict get $launch_arrival $clock_pin,$delay]}]
        set key "$name $delay $transition $clock_pin"
        if {![dict exists $figures $key] || ($delay eq "max") == ($figure > [lindex [dict get $figures $key] 0])} {
          dict set figures $key [list $figure $start]
        }
      }
    }
  }
}
dict for {key value} $figures {
  puts $out "figure $key [ps [lindex $value 0]] [lindex $value 1]"
}
puts $out "end"
close $out
file rename -force $out_path.part $out_path

# full paths for checking a port by hand
foreach name $::env(ARCS_REPORT_PORTS) {
  set port [get_ports $name]
  set report [file rootname $out_path]_$name.rpt
  set options [list -format full_clock_expanded -fields {slew cap} -digits 3 -group_path_count 1 -endpoint_path_count 1]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  report_checks $direction $port -path_delay max {*}$options > $report
  report_checks $direction $port -path_delay min {*}$options >> $report
}
puts "port figures at $corner in $out_path"
