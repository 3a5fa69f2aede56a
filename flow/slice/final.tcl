# verifier_slice final database, parasitics and reports

source flow/slice/settings.tcl
set liberty_corners {SS FF}
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/modes.tcl
source flow/common/port_reference.tcl
source flow/common/report.tcl
source flow/common/clock_report.tcl

load_stage 12_fill

# Verilog keeps instances and wires in one namespace, so a netlist with an
# instance named like a net does not read back.
set clashes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[ord::get_db_block] findNet [$inst getName]] ne "NULL"} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes] > 0} {
  error "[llength $clashes] instances share a name with a net, such as [lindex $clashes 0]"
}

# Extraction drops the router's patches from the database, so the final
# database, DEF and netlist are written first.
save_stage final
write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final.v

# parasitics
# ASAP7 has one set of extraction rules for all corners. The file is still
# read once for each scene, because a single read left the fast corner's hold
# some ps away from sign-off. A layout that still has design rule markers is
# extracted despite its shorts, so that the views and reports come out, and
# the stage says so.
set markers [count_markers $results/reports/12_fill.drc.rpt]
set fault_option {}
if {$markers > 0} {
  puts "WARNING: $markers design rule markers left; parasitics are extracted despite shorts and opens"
  set fault_option -allow_connection_faults
}
source $platform/setRC.tcl
extract_parasitics {*}$fault_option -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $liberty_corners {
  read_spef -corner $corner $results/final.spef
}
set ::clock_tree_built 1
read_modes_by_corner [list func $::env(SDC) shift $::env(SHIFT_SDC)] clk
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $results/final.spef
}

file mkdir $results/reports
puts "extracted timing"
lassign [report_scene_slacks] wns tns hold
report_insertion_delay clk func_SS $results/reports/final.sinks.txt
foreach scene [get_scenes] {
  set name [get_name $scene]
  if {$name in $::untimed_scenes} {
    continue
  }
  report_checks -path_delay max -scenes $name -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $results/reports/final.$name.setup.txt
  report_checks -path_delay min -scenes $name -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $results/reports/final.$name.hold.txt
}
# Limits are read with the test ports free, as the repairs saw them, because
# the constant levels of both modes hide the scan-enable tree.
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final.electrical.txt
report_design_area

# cells by threshold voltage, against the 28% limit on SLVT
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

log_run final $wns $tns $hold - $markers
