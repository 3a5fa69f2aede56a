# verifier_slice ECO round on the routed database

source flow/slice/settings.tcl
set liberty_corners {SS FF}
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/modes.tcl
source flow/common/port_reference.tcl
source flow/common/report.tcl
source flow/common/eco_round.tcl

load_stage final
set block [ord::get_db_block]

# The round starts from sign-off's own parasitics where ECO_PARASITICS names
# their folder (one CORNER.spef a corner), else from the final stage's.
set ::clock_tree_built 1
source $platform/setRC.tcl
set spef_folder ""
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  set spef_folder $::env(ECO_PARASITICS)
}
proc read_parasitics {scene_names} {
  global results spef_folder
  foreach name $scene_names {
    if {$spef_folder eq ""} {
      read_spef -corner $name $results/final.spef
    } else {
      read_spef -corner $name $spef_folder/[lindex [split $name _] end].spef
    }
  }
}
read_parasitics $liberty_corners
read_modes_by_corner [list func $::env(SDC) shift $::env(SHIFT_SDC)] clk
read_parasitics [lmap scene [get_scenes] {get_name $scene}]
puts "before the ECO, parasitics from [expr {$spef_folder eq {} ? "$results/final.spef" : $spef_folder}]"
report_scene_slacks

# fix list
# One fix a line: "size INSTANCE MASTER" or "buffer NET MASTER", where the
# buffer goes after the net's driver. Blank lines and # comments are skipped.
set fixes {}
set listing [open $::env(ECO_FIXES)]
foreach line [split [read $listing] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 3 || [lindex $words 0] ni {size buffer}} {
    error "unreadable fix in $::env(ECO_FIXES): $line"
  }
  lappend fixes $words
}
close $listing
puts "fixes listed: [llength $fixes]"

set_routing_layers -signal $signal_layers -clock $clock_layers
eco_open
set serial 0
foreach fix $fixes {
  lassign $fix kind target master
  if {$kind eq "size"} {
    if {[$block findInst $target] eq "NULL"} {
      error "no instance $target"
    }
    replace_cell [get_cells $target] [get_lib_cells */$master]
  } else {
    if {[$block findNet $target] eq "NULL"} {
      error "no net $target"
    }
    insert_buffer -net $target -buffer_cell $master -buffer_name eco_buffer_$serial -net_name eco_net_$serial
    incr serial
  }
}
puts "cells added or resized: [eco_close]"

filler_placement $filler_masters
check_placement -verbose
global_connect
check_supplies

file mkdir $results/reports
drt::check_drc -output_file $results/reports/13_eco.drc.rpt
set markers [count_markers $results/reports/13_eco.drc.rpt]
puts "design rule markers after the ECO: $markers"

save_stage 13_eco

# As in the final stage, a layout with markers is extracted despite its faults.
set fault_option [expr {$markers > 0 ? "-allow_connection_faults" : ""}]
extract_parasitics {*}$fault_option -ext_model_file $platform/rcx_patterns.rules
write_spef $results/13_eco.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $results/13_eco.spef
}
puts "after the ECO"
lassign [report_scene_slacks] wns tns hold
log_run 13_eco $wns $tns $hold - $markers
