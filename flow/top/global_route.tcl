# salado_mv global route, M2 to M7

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/common/design.tcl
source flow/common/modes.tcl
source flow/common/report.tcl
source flow/top/fences.tcl
source flow/top/budgets.tcl
source flow/common/port_reference.tcl

load_stage 8_repair

suppress_message STA 1062
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# A full route of the design, which must end without overflow. Returns {overflow usage}.
proc route_globally {report} {
  utl::teeStringBegin
  global_route -verbose -congestion_report_file $report
  set text [utl::teeStringEnd]
  if {![regexp {\nTotal\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> usage overflow]} {
    error "no congestion table in the global route report"
  }
  if {$overflow > 0} {
    error "global route overflows on $overflow gcell edges"
  }
  return [list $overflow $usage]
}

file mkdir $results/reports
route_globally $results/reports/9_global_route.congestion.rpt

# repair on the routes
# Routed wires run longer than the placement estimate, above all across the slice columns, so slew,
# load and setup are repaired once more on them, and the whole design is then routed again for a
# clean congestion table. Hold is left as the repair behind the tree set it, because on the global
# routes the top's own clk tree reads about 50 ps later than on placement estimates or after
# extraction, which agree within a few ps. A hold repair here added some 5,000 buffers on
# slice-to-top paths. What hold is left after routing goes to the ECO on extracted parasitics.
estimate_parasitics -global_routing
read_modes_by_corner [list func $::env(SDC) shift $::env(SHIFT_SDC)] {clk axi_clk}
estimate_parasitics -global_routing
puts "on the global routes, before repair"
report_scene_slacks
repair_design
repair_timing -setup -setup_margin $setup_margin
fence_new_cells
detailed_placement
lassign [route_globally $results/reports/9_global_route.congestion.rpt] overflow usage
puts "global route: overflow $overflow, usage $usage%"

check_placement -verbose
global_connect
check_supplies

save_stage 9_global_route

estimate_parasitics -global_routing
puts "on the global routes, after repair"
lassign [report_scene_slacks] wns tns hold
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
log_run 9_global_route $wns $tns $hold $overflow -
