# verifier_slice ECO repair of slews, loads, setup and hold on the extracted ECO route

source flow/slice/settings.tcl
set liberty_corners {SS FF}
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/modes.tcl
source flow/common/port_reference.tcl
source flow/common/report.tcl
source flow/common/clock_report.tcl
source flow/common/eco_round.tcl
source flow/slice/eco_route.tcl

load_stage eco_6_route
set block [ord::get_db_block]

# parasitics of the ECO route
# As in the final stage, a layout with markers is extracted despite its faults.
set markers [count_markers $results/reports/eco_6_route.drc.rpt]
set fault_option [expr {$markers > 0 ? "-allow_connection_faults" : ""}]
source $platform/setRC.tcl
extract_parasitics {*}$fault_option -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_6_route.spef
set ::clock_tree_built 1
foreach corner $liberty_corners {
  read_spef -corner $corner $results/eco_6_route.spef
}
read_modes_by_corner [list func $::env(SDC) shift $::env(SHIFT_SDC)] clk
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $results/eco_6_route.spef
}
file mkdir $results/reports
puts "on the extracted ECO route, before repair"
report_scene_slacks
report_insertion_delay clk func_SS $results/reports/eco_6_route.sinks.txt
report_check_types -max_slew -max_capacitance -violators

# As on the global routes, the start's cells are held against resizing, so
# that this repair adds buffers and sizes the ECO's own cells.
set eco_names [dict create]
set listing [open $results/eco_cells.txt]
foreach line [split [read $listing] "\n"] {
  if {$line ne "" && ![string match #* $line]} {
    dict set eco_names $line 1
  }
}
close $listing
# Cells that are dont_touch already, such as the spares, stay so after the repair.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_names [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "start cells held against resizing: [llength $held]"

set_routing_layers -signal $signal_layers -clock $clock_layers
eco_open
repair_design_with_free_ports {scan_en test_mode} -slew_margin $slew_margin -cap_margin $cap_margin
# The new cones were sized on global routes, and their detailed wires come
# out longer. On one ECO the worst setup slack at func_SS went from -5.1 ps
# there to -22.8 ps on the extracted route, so setup is repaired here too,
# ahead of hold.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_reserve
puts "cells added or resized: [eco_close]"
foreach inst $held {
  $inst setDoNotTouch 0
}

# The round routes once, so markers that it leaves are routed again.
drt::check_drc -output_file $results/reports/11_route_repair.drc.rpt
set markers [count_markers $results/reports/11_route_repair.drc.rpt]
puts "design rule markers after the repair: $markers"
if {$markers > 0} {
  set ripped [rip_around_markers $results/reports/11_route_repair.drc.rpt]
  lassign [route_until_clean 11_route_repair 3] markers more
  puts "nets whose wires were taken out again for the router: [llength [lsort -unique [concat $ripped $more]]]"
}
global_connect
check_supplies

save_stage 11_route_repair
log_run 11_route_repair - - - - $markers
