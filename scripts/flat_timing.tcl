# Flat setup and hold of both levels at one corner and mode, with the worst paths through every block port

source scripts/flat_design.tcl
source scripts/port_groups.tcl

set results [open $::env(FLAT_RESULTS) w]
set budget_clock [get_clocks $::env(FLAT_BUDGET_CLOCK)]

puts $results [format "slack setup %.3f %.3f hold %.3f %.3f" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# worst slack at the top's own ports
dict for {group sides} [port_group_slacks] {
  set line [list group $group]
  foreach side {max min} {
    if {[dict exists $sides $side]} {
      lassign [dict get $sides $side] slack port
      lappend line [format %.3f $slack] $port
    } else {
      lappend line - -
    }
  }
  puts $results [join $line]
}
if {[info exists ::port_reference]} {
  puts $results "reference [join $::port_reference]"
}

# worst paths
set report_root [file rootname $::env(FLAT_RESULTS)]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_root.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_root.hold.rpt

# mean clock arrival of each block's registers
# The block's constraints count its port budgets from this mean. Like their reference, it leaves out
# memories and clock gates and takes each register midway between its early and late arrival.
set register_sum {}
set register_count {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $budget_clock] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [get_property $cell is_memory] \
      || [string match fakeram_* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  foreach instance [dict keys $blocks] {
    if {[string match $instance/* $name]} {
      set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      if {![dict exists $register_count $instance]} {
        dict set register_count $instance 0
        dict set register_sum $instance 0.0
      }
      dict incr register_count $instance
      dict set register_sum $instance [expr {[dict get $register_sum $instance] + $middle}]
    }
  }
}
foreach instance [dict keys $blocks] {
  if {![dict exists $register_count $instance]} {
    error "no register inside $instance is clocked by [get_name $budget_clock]"
  }
  puts $results [format "mean %s %.3f %d" $instance \
    [expr {[dict get $register_sum $instance] / [dict get $register_count $instance]}] \
    [dict get $register_count $instance]]
}

# paths through the block ports
# Paths are read from the timer's JSON report, in seconds, and not as path objects, because path handles
# stop working after about a thousand searches in one session. For an input the boundary arrival is
# taken at the first pin inside the block and for an output at the last one, so the wire inside the
# block counts against the budget outside it.
proc worst_through {pin instance direction side} {
  with_output_to_variable text {report_checks -through $pin -path_delay $side -group_path_count 1 -format json}
  set number {-?[0-9.]+(?:e[-+]?[0-9]+)?}
  set worst {}
  foreach check [lrange [split [regsub -all {\n\{\n  "type": "[a-z_]+",} $text \x01] \x01] 1 end] {
    if {![regexp {"source_path": \[(.*?)\n  \]} $check -> source]
        || ![regexp "\"slack\": ($number)" $check -> slack]} {
      error "unparsed path report through [get_full_name $pin]"
    }
    set slack [expr {$slack * 1e12}]
    if {[llength $worst] && $slack >= [lindex $worst 0]} {
      continue
    }
    set inside {}
    foreach point [split $source "\}"] {
      if {[regexp {"pin": "([^"]*)"} $point -> name] && [string match $instance/* $name]} {
        if {![regexp "\"arrival\": ($number)" $point -> arrival]} {
          error "unparsed point $name in the path report through [get_full_name $pin]"
        }
        lappend inside [expr {$arrival * 1e12}]
      }
    }
    if {[llength $inside] == 0} {
      error "a path through [get_full_name $pin] has no pin inside $instance"
    }
    set worst [list $slack [lindex $inside [expr {$direction eq "input" ? 0 : "end"}]]]
  }
  if {[llength $worst] == 0 && [string match {*"type":*} $text]} {
    error "unparsed path report through [get_full_name $pin]"
  }
  return $worst
}

set port_count 0
dict for {instance spef} $blocks {
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set line [list port $instance $port $direction]
    foreach side {max min} {
      set worst [worst_through $pin $instance $direction $side]
      if {[llength $worst] == 0} {
        lappend line - -
      } else {
        lappend line {*}[lmap value $worst {format %.3f $value}]
      }
    }
    puts $results [join $line]
    incr port_count
  }
}
puts $results "end $port_count"
close $results
