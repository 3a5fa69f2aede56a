# verifier_slice timing repair behind the clock tree

source flow/slice/settings.tcl
set liberty_corners {SS FF}
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/modes.tcl
source flow/common/port_reference.tcl
source flow/common/report.tcl
source flow/common/clock_report.tcl
source flow/common/clock_balance.tcl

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

# even out the tree on the global routes
# The placement estimate times the long clock wires to the far corner of the
# core about 15 ps fast against the routed slice, so the tree is sped up and
# padded once more on the routes of a trial global route, before any repair
# depends on it.
# The pads of the tree stage come out first, because on a tree that is
# already even no single path can bring the latest sink earlier, and nothing
# would be sped up. A second round starts from a full route again, because an
# incremental route can lay a touched net anew and move its branch by tens of
# picoseconds.
set clk_net [[[ord::get_db_block] findBTerm clk] getNet]
puts "pads of the tree stage taken out: [remove_clock_pads]"
for {set round 1} {$round <= 2} {incr round} {
  global_route
  estimate_parasitics -global_routing
  report_late_arrivals $results/reports/8_repair.round$round.sinks.txt
  set clock_balance_routes 1
  global_route -start_incremental
  set rehomed [rehome_far_sinks $clock_leaf_reach]
  set shortened [expr {$round == 1 ? [shorten_latest_path $clk_net 40 $clock_bypass_reach $clock_rehang_reach] : 0}]
  set pads [balance_clock_tree $clk_net $clock_pad_masters $clock_pad_threshold $clock_pad_tolerance]
  global_route -end_incremental
  set clock_balance_routes 0
  puts "on the global routes, round $round: $rehomed far sinks moved, $shortened clock cells bypassed or upsized, $pads pads"
}
global_route
estimate_parasitics -global_routing
report_late_arrivals $results/reports/8_repair.sinks.txt
rule_clock_tree $clock_cell_padding
detailed_placement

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
