# verifier_slice clock tree

source flow/slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/clock_report.tcl
source flow/common/report.tcl

load_stage 6_detail_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock gates off the tree
# Each macro has its own clock gate. Left on, the tree builder gives the
# macros a tree of their own that arrives well before the registers. Each
# macro's gate is taken off its walker's clock here and hung on the register
# tree below, so the macro sees the same arrival as the flops around it.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [[[$inst findITerm $sram_clock_pin] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    error "the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate [$gate getInst]
  set pin [$gate findITerm CLK]
  lappend sram_gates $inst $gate [$pin getNet]
  $pin disconnect
}

# clock gates beside the clock pin
# The placer leaves each walker's gate where its enable logic pulls it, about
# 95 um from the pin. There the latest sink came at 343 ps by the placement
# estimate, and next to the pin, on the same placement, at 290 ps.
set clock_pin [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set gate_x [expr {max([$core xMin], min([$clock_pin xMin], [$core xMax]) - round($clock_gate_offset * $dbu))}]
set gate_y [expr {max([$core yMin], min([$clock_pin yMin], [$core yMax] - round($clock_gate_offset * $dbu)))}]
set sram_gate_names [lmap {macro gate root} $sram_gates {$gate getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $sram_gate_names} {
    $inst setLocation $gate_x $gate_y
  }
}
detailed_placement

# port registers behind a root of their own
# The registers of slice_ports sit next to the clock pin, a few buffers from
# it, and the walkers' registers behind their gates and trees of six or seven
# levels. On run S14 the port registers came 21 ps (SS) and 45 ps (FF) before
# the mean register arrival that the port budgets count from, which shut the
# hold window of the scan outputs. Every load of the clock but the walkers'
# gates moves behind one buffer here, and a chain of delay buffers brings them
# to the mean once the trees stand.
set clk_net [[$block findBTerm clk] getNet]
set port_net [odb::dbNet_create $block clk_port_root_out]
$port_net setSigType CLOCK
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal] && ![string match $walker_gate_pattern [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $port_net
  }
}
set port_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clk_port_root]
[$port_root getFirstInput] connect $clk_net
[$port_root getFirstOutput] connect $port_net
$port_root setLocation $gate_x $gate_y
$port_root setPlacementStatus PLACED
detailed_placement

# gated branches, then the port registers, then the root
# Each walker's gate drives about 1,600 flops spread over the whole core.
# Built in one call, the tree put the latest sink at 417 ps against 290 ps in
# the order below, on the same placement. The branches behind the gates are
# built first, without timing so that one does not wait for the other, and
# the root tree then balances the gates by the insertion behind them.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $sram_gate_names} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size -no_inverters]
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis {*}$tree_options -max_slew $cts_gated_max_slew -no_timing -clk_nets $gated_nets
}
clock_tree_synthesis {*}$tree_options -max_slew $cts_max_slew -clk_nets [$port_net getName]
clock_tree_synthesis {*}$tree_options -max_slew $cts_max_slew -clk_nets [$clk_net getName]

# SRAM clock gates back on
# Each macro's gate is fed from the tree of its walker's clock, above the
# nearest leaf buffer, and placed beside the macro's clock pin, so that the
# macro sees about the arrival of the registers next to it.
proc tree_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[tree_below $output]
      }
    }
  }
  return $nets
}

proc drives_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach {inst gate root} $sram_gates {
  set pin [$inst findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [tree_below $root] {
    if {![drives_sinks $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of [$root getName] found for [$inst getName]"
  }
  # The gate takes longer than a leaf buffer, so it is fed one level above
  # the leaf where the tree has one.
  set feed [[$best getFirstInput] getNet]
  set parent [[$feed getFirstOutput] getInst]
  if {[string match BUF* [[$parent getMaster] getName]]} {
    set feed [[$parent getFirstInput] getNet]
  }
  [$gate findITerm CLK] connect $feed
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]

  # The gate goes into the row piece nearest the pin, outside the macro.
  set box [$inst getBBox]
  set width [[$gate getMaster] getWidth]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + round(($macro_halo_x + 0.5) * $dbu)}]
  } else {
    set x [expr {[$box xMin] - round(($macro_halo_x + 0.5) * $dbu) - $width}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "%s: %s on %s, above %s (%.1f um away)" [$inst getName] [$gate getName] [$feed getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

detailed_placement

# port registers to the mean
# Each round measures the delay that a buffer adds behind the port root. The
# port registers may stay early but must not end late, because a scan output
# keeps only 20% of the period inside the slice: on one layout a single buffer
# took them from 14 ps before the mean to 10 ps after it, and three scan
# outputs missed setup by up to 7.5 ps. A round that ends later than the
# tolerance is taken back.
proc register_means {} {
  global macro_masters port_register_pattern
  set ports {}
  set all {}
  foreach sink [clock_sink_arrivals clk] {
    lassign $sink pin early late
    if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] in $macro_masters} {
      continue
    }
    set middle [expr {($early + $late) / 2.0}]
    lappend all $middle
    if {[string match $port_register_pattern $pin]} {
      lappend ports $middle
    }
  }
  if {[llength $ports] == 0} {
    error "no register matches $port_register_pattern"
  }
  return [list [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
}

proc add_port_delay {index} {
  global block delay_buffer port_net chain_x chain_y
  set net [odb::dbNet_create $block clk_port_delay_${index}_out]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] clk_port_delay_$index]
  [$buffer getFirstInput] connect $port_net
  [$buffer getFirstOutput] connect $net
  $buffer setLocation $chain_x $chain_y
  $buffer setPlacementStatus PLACED
}

proc remove_port_delay {index} {
  global block port_net
  set buffer [$block findInst clk_port_delay_$index]
  set net [[$buffer getFirstOutput] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbNet_destroy $net
}

estimate_parasitics -placement
lassign [register_means] port_mean mean
puts [format "port registers at %.1f ps, all registers at %.1f ps" $port_mean $mean]
set chain 0
set step 0.0
lassign [$port_root getLocation] chain_x chain_y
while {$mean - $port_mean > $balance_tolerance} {
  set count [expr {$step > 0 ? int(floor(($mean - $port_mean + $balance_tolerance) / $step)) : 1}]
  if {$count == 0} {
    break
  }
  if {$chain + $count > $delay_chain_limit} {
    error "the port registers need more than $delay_chain_limit delay buffers"
  }
  for {set added 0} {$added < $count} {incr added} {
    add_port_delay [incr chain]
  }
  detailed_placement
  estimate_parasitics -placement
  set before [list $port_mean $mean]
  lassign [register_means] port_mean mean
  puts [format "%d delay buffers: port registers at %.1f ps, all registers at %.1f ps" $chain $port_mean $mean]
  if {$port_mean - $mean > $balance_tolerance} {
    for {set removed 0} {$removed < $count} {incr removed} {
      remove_port_delay $chain
      incr chain -1
    }
    detailed_placement
    estimate_parasitics -placement
    lassign [register_means] port_mean mean
    puts [format "taken back to %d delay buffers: port registers at %.1f ps, all registers at %.1f ps" \
      $chain $port_mean $mean]
    break
  }
  set step [expr {max(5.0, ($port_mean - [lindex $before 0]) / $count)}]
}
if {abs($mean - $port_mean) > $balance_tolerance} {
  puts [format "port registers %+.1f ps from the mean" [expr {$port_mean - $mean}]]
}

check_placement -verbose
global_connect
check_supplies

save_stage 7_cts

file mkdir $results/reports

estimate_parasitics -placement
report_cts -out_file $results/reports/7_cts.cts.txt
set figures [report_insertion_delay clk [get_name [lindex [get_scenes] 0]] $results/reports/7_cts.sinks.txt]
report_clock_latency
lassign $figures latest
if {$latest > $clock_insertion_budget} {
  puts [format "WARNING: latest sink at %.1f ps, over the %d ps budget of the slice" $latest $clock_insertion_budget]
}
log_run 7_cts [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] - -
