# verifier_slice metal-only ECO on the routed slice of the release

source flow/slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/report.tcl
source flow/slice/eco_route.tcl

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
lassign [route_until_clean eco_1_metal 4] markers ripped
puts "nets whose wires were taken out around markers: [llength $ripped]"

check_placement -verbose
set antennas [check_antennas -report_file $results/reports/12_fill.antenna.rpt]
puts "antenna violations: $antennas"
drt::check_drc -output_file $results/reports/12_fill.drc.rpt
set markers [count_markers $results/reports/12_fill.drc.rpt]
puts "design rule markers after the ECO: $markers"

write_spare_list $results/spares_used.txt
write_register_list $results/registers_patched.txt
save_stage 12_fill
log_run eco_1_metal - - - - $markers
