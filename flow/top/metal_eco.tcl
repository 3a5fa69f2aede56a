# salado_mv metal-only ECO on the routed top of the release

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/common/design.tcl
source flow/common/report.tcl
source flow/top/drc.tcl

load_stage eco_0_start
set block [ord::get_db_block]
file mkdir $results/reports

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [cell_states]

# patch on the spares
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
source flow/common/spare_eco.tcl
source $::env(ECO_PATCH)
set nets [spare_unroute]
puts "ECO: [llength $spare_used] spares used, $nets nets to route again"

# Every cell must keep its master, place and orientation, fill included.
if {[cell_states] ne $before} {
  error "the patch added, removed, moved or resized a cell"
}

global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $results/reports/final.route.drc.rpt

check_placement -verbose
set antennas [check_antennas -report_file $results/reports/final.antenna.rpt]
puts "antenna violations: $antennas"
set violations [router_violations $results/reports/final.drc.rpt]
puts "router violations after the ECO: $violations"

write_spare_list $results/spares_used.txt
write_register_list $results/registers_patched.txt
save_stage final
write_verilog -remove_cells [concat $filler_cells $tap_master] $results/final.v
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
log_run final - - - - $violations
