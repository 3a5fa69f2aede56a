# salado_mv final database, DEF and reports

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/common/design.tcl
source flow/common/modes.tcl
source flow/common/report.tcl
source flow/top/drc.tcl
source flow/top/budgets.tcl
source flow/common/port_reference.tcl

load_stage 11_fill

# Extraction drops the router's patches, so the database, DEF and netlist are written first.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $results/final.v

file mkdir $results/reports
set violations [router_violations $results/reports/final.drc.rpt]
puts "router violations after fill: $violations"

# timing on extracted wires
# ASAP7 has one set of extraction rules, so one SPEF serves both corners. It is read for each corner
# before the SDC, which takes the mean register arrival on it, and for each scene after it, since a
# set_load that follows a read_spef is not timed until then. A single read without -corner left
# fast-corner hold a few ps away from sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $liberty_corners {
  read_spef -corner $corner $results/final.spef
}
suppress_message STA 1062
set ::clock_tree_built 1
read_modes_by_corner [list func $::env(SDC) shift $::env(SHIFT_SDC)] {clk axi_clk}
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $results/final.spef
}

puts "extracted, every mode and corner"
lassign [report_scene_slacks] wns tns hold
foreach scene [get_scenes] {
  if {[get_name $scene] in $::untimed_scenes} {
    continue
  }
  report_checks -path_delay max -scenes $scene -fields {fanout cap slew} -digits 1 \
    > $results/reports/final.[get_name $scene].setup.rpt
  report_checks -path_delay min -scenes $scene -fields {fanout cap slew} -digits 1 \
    > $results/reports/final.[get_name $scene].hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final.electrical.rpt
if {[file size $results/reports/final.electrical.rpt] > 0} {
  puts "WARNING: slew, capacitance or fanout limits are broken, see reports/final.electrical.rpt"
}

# static drop of the top grid
# The platform gives M8 and M9 no resistance, which stops the analysis. Both take the figures of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner [lindex [get_scenes] 0] -error_file $results/reports/final.$net.grid.rpt
}

log_run final $wns $tns $hold - $violations
