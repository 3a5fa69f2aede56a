# salado_mv routed top timed with the views of the ECO slice

source flow/top/settings.tcl
# Sign-off times hold at TT too, as in the top's own timing ECO.
set liberty_corners {SS FF TT}
source flow/top/corners.tcl
source flow/common/design.tcl
source flow/common/modes.tcl
source flow/top/clocks.tcl
source flow/top/hold.tcl
source flow/top/budgets.tcl
source flow/common/port_reference.tcl

if {[llength $block_libs] != [llength $liberty_corners]} {
  error "the slice views in $slice_views do not cover $liberty_corners"
}

set stage $::env(ECO_START_STAGE)
load_stage $stage
suppress_message STA 1062
set ::clock_tree_built 1
foreach corner $liberty_corners {
  read_spef -corner $corner $results/$stage.spef
}
read_modes_by_corner [list func $::env(SDC) shift $::env(SHIFT_SDC)] {clk axi_clk}
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $results/$stage.spef
}

# slack by scene, with the worst hold end of each
lassign [report_scene_slacks] wns tns hold
set slacks {}
foreach row [scene_slacks] {
  set path [lindex [find_timing_paths -scene [lindex $row 0] -path_delay min -group_path_count 1 -sort_by_slack] 0]
  lappend slacks [concat $row [list [get_full_name [get_property $path endpoint]]]]
}

# slice outputs against their hold window
set margins [slice_budget_margins $slice_output_window]
set worst_budget [lindex $margins 0]

# slew, capacitance and fanout
file mkdir $results/reports
set electrical $results/reports/$stage.views.electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
set electrical_lines [expr {[file size $electrical] > 0}]

# The ECO is needed where any scene misses setup or hold, a slice output misses its window or a
# limit is broken. Nothing else changes the top, because its RTL and floorplan stay as they are.
set reasons {}
if {$wns < 0} {
  lappend reasons [format "setup %.1f ps" $wns]
}
if {$hold < 0} {
  lappend reasons [format "hold %.1f ps" $hold]
}
if {[lindex $worst_budget 0] < 0} {
  lappend reasons [format "slice budget %.1f ps at %s (%s)" {*}[lrange $worst_budget 0 2]]
}
if {$electrical_lines} {
  lappend reasons "slew, capacitance or fanout limits, see [file tail $electrical]"
}

set out [open $::env(ECO_TIMING_OUT) w]
puts $out "# salado_mv $stage with the slice views of $slice_views, ps"
puts $out [format "%-12s %10s %10s %10s %10s  %s" scene setup_wns setup_tns hold_wns hold_tns "worst hold end"]
foreach row $slacks {
  puts $out [format "%-12s %10.1f %10.1f %10.1f %10.1f  %s" {*}$row]
}
puts $out [format "worst setup %.1f, worst hold %.1f" $wns $hold]
puts $out [format "slice budget worst margin %.1f at %s (%s, through %s)" {*}$worst_budget]
if {[llength $reasons] == 0} {
  puts $out "top ECO: not needed"
} else {
  puts $out "top ECO: needed for [join $reasons {, }]"
}
close $out

set file [open $::env(ECO_TIMING_OUT)]
puts [read $file]
close $file
