# verifier_slice repair on the extracted route

source flow/slice/settings.tcl
set liberty_corners {SS FF}
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/modes.tcl
source flow/common/port_reference.tcl
source flow/common/report.tcl
source flow/common/eco_round.tcl
source flow/common/clock_balance.tcl

load_stage 10_detail_route

# Each corner's reference register is found on the extracted wires, and the
# file is read again for each scene that the modes add.
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach corner $liberty_corners {
  read_spef -corner $corner $results/10_detail_route.spef
}
read_modes_by_corner [list func $::env(SDC) shift $::env(SHIFT_SDC)] clk
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $results/10_detail_route.spef
}

# clock pads on the extracted route
# The pads that now end past the latest sink without a pad are taken out and
# their nets routed again, and the route is extracted anew before the repair.
set_routing_layers -signal $signal_layers -clock $clock_layers
set clk_net [[[ord::get_db_block] findBTerm clk] getNet]
eco_open
lassign [trim_late_pads $clk_net] limit latest expected trimmed
eco_close
puts [format "clock pads: latest unpadded sink %.1f ps, latest sink %.1f ps, %d pads taken out, %.1f ps expected" \
  $limit $latest $trimmed $expected]
if {$trimmed > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/11_route_repair.trim.spef
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $results/11_route_repair.trim.spef
  }
  lassign [latest_sink] pin arrival
  puts [format "latest sink after the pads: %.1f ps at %s" $arrival [get_full_name $pin]]
}

puts "on the extracted route, before repair"
report_scene_slacks
report_check_types -max_slew -max_capacitance -violators

# Global routes underrate the wires that detour round the macros: a bus net
# from the east strip to the far channel extracted at 1.8 times its estimate,
# and the hold buffer behind it saw 390 ps of slew against a limit of 320.
# Slews, loads and hold are mended here on the extracted wires, and only the
# nets that change are routed again.
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_open
repair_design_with_free_ports {scan_en test_mode} -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_reserve
puts "cells added or resized: [eco_close]"
global_connect
check_supplies

file mkdir $results/reports
drt::check_drc -output_file $results/reports/11_route_repair.drc.rpt
set markers [count_markers $results/reports/11_route_repair.drc.rpt]
puts "design rule markers after the repair: $markers"

save_stage 11_route_repair

log_run 11_route_repair - - - - $markers
