# salado_mv timing repair behind the clock trees

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/common/design.tcl
source flow/common/modes.tcl
source flow/common/report.tcl
source flow/top/fences.tcl
source flow/top/hold.tcl
source flow/top/budgets.tcl
source flow/common/port_reference.tcl

load_stage 7_cts

# The port budgets count from the mean register arrival, which the SDC finds only once the trees exist.
# axi_clk is generated on its own port with the clk port as its source, and no path inside the block
# joins the two, so the timer's note that none exists (STA-1062) is expected once clocks propagate.
suppress_message STA 1062
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_modes_by_corner [list func $::env(SDC) shift $::env(SHIFT_SDC)] {clk axi_clk}

estimate_parasitics -placement
puts "before repair"
report_scene_slacks

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
fence_new_cells
detailed_placement
estimate_parasitics -placement
pad_hold_ends $hold_margin $hold_setup_reserve {estimate_parasitics -placement}

check_placement -verbose
global_connect
check_supplies
# The unread AXI inputs (prot, wstrb) and the tied first stages of the reset synchronizers show as
# open endpoints. They are the constraints' and the RTL's to settle, so they are reported here and
# do not stop the layout. Behind a black-box slice every slice output is open too.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
  puts "WARNING: check_setup is not clean[expr {[llength $block_libs] ? "" : " (slice timed as a black box)"}]"
}

save_stage 8_repair

estimate_parasitics -placement
puts "after repair"
lassign [report_scene_slacks] wns tns hold
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
log_run 8_repair $wns $tns $hold - -
