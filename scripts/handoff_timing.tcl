# Flat timing of both levels at one mode and corner, reported per slice instance and for the top's own logic

source scripts/flat_design.tcl

set mode $::env(TIMING_MODE)
set delays $::env(TIMING_DELAYS)
set report_dir $::env(TIMING_REPORTS)
set session ${mode}_$corner
set path_count 3

# endpoints by group
# A path belongs to the group of its endpoint. Data pins of flops and memories inside an instance are
# that instance's, and the rest, with the output ports, are the top's own.
set groups [concat [dict keys $blocks] $design]
set endpoints [dict create]
foreach group $groups {
  dict set endpoints $group {}
}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set group $design
  foreach instance [dict keys $blocks] {
    if {[string match $instance/* $name]} {
      set group $instance
      break
    }
  }
  dict lappend endpoints $group $pin
}
dict lappend endpoints $design {*}[all_outputs]
foreach group $groups {
  if {[llength [dict get $endpoints $group]] == 0} {
    error "no timing endpoint belongs to $group"
  }
}

proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

set side_name [dict create max setup min hold]
set summary_path $report_dir/summary_$session.txt
set summary [open $summary_path.part w]
foreach group $groups {
  file mkdir $report_dir/$group
  set report $report_dir/$group/flat_$session.rpt
  set crossing [expr {$group ne $design}]
  set boundary [expr {$crossing ? [get_pins $group/*] : {}}]

  set handle [open $report w]
  puts $handle "# $group: flat timing of both levels, $mode mode at $corner (ps)"
  puts $handle "# $::env(HANDOFF_ORIGIN)"
  foreach delay $delays {
    set check [dict get $side_name $delay]
    set inside [worst_slack $delay -to [dict get $endpoints $group]]
    set line [list $group $mode $corner $check endpoints [slack_text $inside]]
    puts $handle [format "# %s worst slack: %s at paths ending in %s" $check [slack_text $inside] $group]
    if {$crossing} {
      set across [worst_slack $delay -through $boundary]
      lappend line boundary [slack_text $across]
      puts $handle [format "# %s worst slack: %s at paths through the pins of %s" $check [slack_text $across] $group]
    }
    puts $summary [join $line]
  }
  close $handle

  # worst paths
  foreach delay $delays {
    set check [dict get $side_name $delay]
    set options [list -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    set handle [open $report a]
    puts $handle "\n# $check, paths ending in $group"
    close $handle
    report_checks {*}$options -to [dict get $endpoints $group] >> $report
    if {$crossing} {
      set handle [open $report a]
      puts $handle "\n# $check, paths through the pins of $group"
      close $handle
      report_checks {*}$options -through $boundary >> $report
    }
  }
}
close $summary
file rename -force $summary_path.part $summary_path
puts "flat reports of $session for [llength $groups] groups in $report_dir"
