# verifier_slice global route, M2 to M5

source flow/slice/settings.tcl
set liberty_corners {SS FF}
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/modes.tcl
source flow/common/port_reference.tcl
source flow/common/report.tcl

load_stage 8_repair

set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Returns the overflow and usage of a full global route, which must not
# overflow.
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
# Wires on the global routes are longer than the placement estimate, above
# all round the macros. Setup and hold are repaired once more, and the whole
# design is routed again, which takes seconds and prints the congestion table
# that an incremental route leaves out.
# Each corner's reference register is found on the routes.
estimate_parasitics -global_routing
read_modes_by_corner [list func $::env(SDC) shift $::env(SHIFT_SDC)] clk
estimate_parasitics -global_routing
puts "on the global routes, before repair"
report_scene_slacks
repair_design_with_free_ports {scan_en test_mode} -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -copy_registers off
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_reserve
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
log_run 9_global_route $wns $tns $hold $overflow -
