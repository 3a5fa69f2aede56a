# verifier_slice timing repair behind the clock tree

source flow/slice/settings.tcl
set liberty_corners {SS FF}
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/modes.tcl
source flow/common/port_reference.tcl
source flow/common/report.tcl

load_stage 7_cts

# The port budgets count from the mean register arrival, which the SDC can
# only find once the tree is built.
# Each corner's reference register is found on the placement estimate.
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_modes_by_corner [list func $::env(SDC) shift $::env(SHIFT_SDC)] clk
set_wire_rc -clock -layer $clock_wire_layer

estimate_parasitics -placement
puts "before repair"
report_scene_slacks

repair_design_with_free_ports {scan_en test_mode} -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -copy_registers off
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_reserve

detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

save_stage 8_repair

estimate_parasitics -placement
puts "after repair"
lassign [report_scene_slacks] wns tns hold
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
log_run 8_repair $wns $tns $hold - -
