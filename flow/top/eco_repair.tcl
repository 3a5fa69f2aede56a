# salado_mv timing ECO against the slice views of release 1.2

source flow/top/settings.tcl
set liberty_corners {SS FF TT}
source flow/top/corners.tcl
source flow/common/design.tcl
source flow/common/modes.tcl
source flow/common/report.tcl
source flow/top/drc.tcl
source flow/top/fences.tcl
source flow/top/clocks.tcl
source flow/top/hold.tcl
source flow/top/budgets.tcl
source flow/common/port_reference.tcl

if {[llength $block_libs] != [llength $liberty_corners]} {
  error "the slice views in $slice_views do not cover $liberty_corners"
}

set start $::env(ECO_START_STAGE)
set stage $::env(ECO_STAGE)
load_stage $start
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The SDC is read once, after the first parasitics, because a second read adds the shift scenes again.
proc read_parasitics {spef} {
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $spef
  }
}

suppress_message STA 1062
set ::clock_tree_built 1
foreach corner $liberty_corners {
  read_spef -corner $corner $results/$start.spef
}
read_modes_by_corner [list func $::env(SDC) shift $::env(SHIFT_SDC)] {clk axi_clk}
read_parasitics $results/$start.spef
puts "before the ECO, with the parasitics of $start"
lassign [report_scene_slacks] wns_before tns_before hold_before
set budget_before [lindex [slice_budget_margins $slice_output_window] 0 0]

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# repair
remove_fillers
set before [cell_states]
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
fence_new_cells
detailed_placement
pad_hold_ends $hold_margin $hold_setup_reserve {}
pad_slice_budget_ends $slice_output_window $slice_budget_guard $hold_setup_reserve

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets to route again
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $changed cells new, resized or moved, $removed removed, [dict size $touched] nets to route again"

# route, fill and write
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $results/reports/$stage.drc.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

set violations [router_violations $results/reports/$stage.check.rpt]
puts "router violations after the ECO: $violations"

save_stage $stage
write_verilog -remove_cells [concat $filler_cells $tap_master] $results/$stage.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
read_parasitics $results/$stage.spef
puts "after the ECO, extracted"
lassign [report_scene_slacks] wns tns hold
set budget [lindex [slice_budget_margins $slice_output_window] 0 0]
puts [format "ECO: setup %.1f to %.1f ps, hold %.1f to %.1f ps, slice budget %.1f to %.1f ps" \
  $wns_before $wns $hold_before $hold $budget_before $budget]
log_run $stage $wns $tns $hold - $violations
