# salado_mv timing ECO on the routed database

source flow/top/settings.tcl
# Sign-off times hold at the typical corner too, where input ports with a zero minimum delay can miss
# by a few ps while the fast corner meets.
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

read_db $results/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Reads one SPEF a corner around the SDC, as the final stage does. The scenes of the shift mode
# exist only once the SDC is read, and each takes the file of its corner.
proc time_with {spefs} {
  global liberty_corners
  foreach corner $liberty_corners {
    read_spef -corner $corner [dict get $spefs $corner]
  }
  read_modes_by_corner [list func $::env(SDC) shift $::env(SHIFT_SDC)] {clk axi_clk}
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] [dict get $spefs [lindex [split [get_name $scene] _] end]]
  }
}

proc extract {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# The round starts from sign-off's own parasitics where ECO_PARASITICS names its folder.
suppress_message STA 1062
set ::clock_tree_built 1
file mkdir $results/reports
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  time_with [concat {*}[lmap corner $liberty_corners {list $corner $::env(ECO_PARASITICS)/$corner.spef}]]
} else {
  extract $results/eco_before.spef
  time_with [concat {*}[lmap corner $liberty_corners {list $corner $results/eco_before.spef}]]
}
puts "before the ECO, extracted"
lassign [report_scene_slacks] wns_before tns_before hold_before

# Every cell as it stands, to find afterwards what the repair added, resized or moved.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

remove_fillers
set before [cell_states]
global_route -start_incremental

# Placed cells are locked, so that legalizing moves only what the repair adds or resizes.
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

# Wires of every net on a new, resized or moved cell are taken up, and the router lays them again.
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

global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $results/reports/12_eco.drc.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

set violations [router_violations $results/reports/12_eco.check.rpt]
puts "router violations after the ECO: $violations"

save_stage 12_eco
write_verilog -remove_cells [concat $filler_cells $tap_master] $results/12_eco.v

# The SDC stays as read, since a second read would add the shift scenes again.
extract $results/12_eco.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $results/12_eco.spef
}
puts "after the ECO, extracted"
lassign [report_scene_slacks] wns tns hold
puts [format "slice budget after the ECO: worst margin %.1f ps at %s (%s, through %s)" \
  {*}[lindex [slice_budget_margins $slice_output_window] 0]]
puts [format "ECO: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $wns_before $wns $hold_before $hold]
log_run 12_eco $wns $tns $hold - $violations
