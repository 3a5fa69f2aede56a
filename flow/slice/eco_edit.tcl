# verifier_slice functional ECO on the routed start database

source flow/slice/settings.tcl
set liberty_corners {SS FF}
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/modes.tcl
source flow/common/port_reference.tcl
source flow/common/report.tcl
source flow/common/eco_round.tcl
source flow/slice/eco_route.tcl

load_stage eco_0_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}

# The incremental global route must be open before the first edit, because it
# follows the edits through callbacks and routes again only the nets they touch.
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_open

# Nets whose pins change, keyed by name. Their wires are taken out before the
# router runs, since a wire left on a pin that moved to another net is a short.
set touched [dict create]
set eco_cells {}
set new_flops {}

proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc new_cell {master name} {
  global eco_cells
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no master $master"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
  lappend eco_cells $inst
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# commands of the generated cone script
proc eco_flop {master name q_net} {
  global new_flops
  set flop [new_cell $master $name]
  [pin_of $flop QN] connect [eco_net $q_net]
  lappend new_flops $flop
}

proc eco_gate {master name pins} {
  set cell [new_cell $master $name]
  foreach {pin net} $pins {
    [pin_of $cell $pin] connect [eco_net $net]
  }
}

proc eco_connect {name pin net} {
  set iterm [pin_of [eco_instance $name] $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_net $net]
  touch [$iterm getNet]
}

proc eco_attach {name pin net} {
  eco_connect $name $pin $net
}

# A cell is removed only if none of its outputs drives anything, which the
# generator worked out from the netlist and which is checked here again.
set removed {}
proc eco_remove {name} {
  global removed
  set inst [eco_instance $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          error "$name cannot be removed: its output drives [[$other getInst] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        error "$name cannot be removed: its output drives a port"
      }
    }
    lappend nets $net
  }
  foreach net $nets {
    touch $net
  }
  lappend removed "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# 1. cones of the changed and new registers
source $::env(ECO_CONES)
foreach cell $eco_cells {
  foreach iterm [$cell getITerms] {
    touch [$iterm getNet]
  }
}
puts "cones: [llength $eco_cells] cells created, [llength $new_flops] of them flops, [llength $removed] removed"
foreach line $removed {
  puts "  removed $line"
}
save_stage eco_1_cones

# clock gate of each new flop, as the generator found it in the new netlist
set clock_source [dict create]
set listing [open $::env(ECO_FLOPS)]
foreach line [split [read $listing] "\n"] {
  if {[regexp {^(\S+)\s+(\S+)$} $line -> name source] && ![string match #* $line]} {
    dict set clock_source $name $source
  }
}
close $listing
foreach flop $new_flops {
  if {![dict exists $clock_source [$flop getName]]} {
    error "no clock source for [$flop getName] in $::env(ECO_FLOPS)"
  }
}

# 2. placement of the new cells
source flow/slice/eco_place.tcl
save_stage eco_2_place

# 3. scan chains
source flow/slice/eco_scan.tcl
save_stage eco_3_scan

# 4. clock
source flow/slice/eco_clock.tcl
save_stage eco_4_clock

# 5. setup repair on the global routes
# The new cones come in as the new netlist's small cells, and at their places
# they miss setup by about 0.5 ns at func_SS. They are sized and buffered on the
# global routes here, so that the detailed route sees the repaired cells. Hold is
# repaired on the extracted route. The start cells stay LOCKED and are held
# against resizing, so the repair buffers and sizes the new cells only.
global_route -end_incremental
set ::clock_tree_built 1
source $platform/setRC.tcl
estimate_parasitics -global_routing
read_modes_by_corner [list func $::env(SDC) shift $::env(SHIFT_SDC)] clk
estimate_parasitics -global_routing
puts "on the global routes, before repair"
report_scene_slacks

set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
set eco_names [dict create]
foreach cell $eco_cells {
  dict set eco_names [$cell getName] 1
}
# Cells that are dont_touch already, such as the spares, stay so after the repair.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_names [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "start cells held against resizing: [llength $held]"

global_route -start_incremental
repair_design_with_free_ports {scan_en test_mode} -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
foreach inst $held {
  $inst setDoNotTouch 0
}

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend repaired $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
detailed_placement
check_placement -verbose
foreach name $eco_locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "repair: [llength $repaired] cells added or resized"

# Cells that the start lacks, for the repair on the extracted route
set listing [open $results/eco_cells.txt w]
puts $listing "# cells of the ECO that the start lacks, written by flow/slice/eco_edit.tcl"
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    puts $listing [$inst getName]
  }
}
close $listing
estimate_parasitics -global_routing
puts "on the global routes, after repair"
report_scene_slacks
save_stage eco_5_repair

# 6. routing of the touched nets
set rerouted 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets to route again: $rerouted"
set listing [open $results/eco_touched.txt w]
puts $listing "# nets whose wires the ECO took out before routing, written by flow/slice/eco_edit.tcl"
puts $listing [join [lsort [dict keys $touched]] "\n"]
close $listing
global_route -end_incremental

file mkdir $results/reports
lassign [route_until_clean eco_6_route 4] markers ripped
puts "nets whose wires were taken out again for the router: [llength $ripped]"
global_connect
check_supplies
save_stage eco_6_route

set listing [open $results/reports/eco_edit.txt w]
puts $listing "cells added by the cones [llength $eco_cells], removed [llength $removed]"
puts $listing "cells added or resized by the repair [llength $repaired]"
puts $listing "nets routed again $rerouted, and [llength $ripped] more taken out around design rule markers"
puts $listing "design rule markers $markers"
close $listing
log_run eco_6_route - - - - $markers
