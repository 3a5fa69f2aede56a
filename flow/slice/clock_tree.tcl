# verifier_slice clock tree

source flow/slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/clock_report.tcl
source flow/common/report.tcl
source flow/common/clock_balance.tcl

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

# gated branches, then the root
# Each walker's gate drives about 1,600 flops spread over the whole core.
# Built in one call, the tree put the latest sink at 417 ps against 290 ps in
# the order below, on the same placement. The branches behind the gates are
# built first, and the root tree then balances the gates by the insertion
# behind them. The port registers hang on the root tree itself, so that they
# are balanced with the walkers instead of being delayed to the mean.
# Leaves of 64 flops behind the gates take a level off the walkers' trees,
# which cost 32 ps of insertion at 32 flops a leaf.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $sram_gate_names} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -no_inverters -no_timing -apply_ndr none]
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis {*}$tree_options -max_slew $cts_gated_max_slew -sink_clustering_size $cts_gated_cluster_size \
    -distance_between_buffers $cts_gated_buffer_distance -clk_nets $gated_nets
}
set clk_net [[$block findBTerm clk] getNet]
clock_tree_synthesis {*}$tree_options -max_slew $cts_max_slew -sink_clustering_size $cts_cluster_size \
  -clk_nets [$clk_net getName]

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

# routing rules and room
# Every clock net gets twice the spacing, so that wires added beside it later,
# by repairs or a metal-only ECO, couple no more than its own neighbors do
# now. The nets above the leaves also get twice the width, which halves the
# resistance of the long M4 and M5 runs to the far corner of the core. Every
# cell of the tree keeps free sites on both sides, so that later cells,
# spares included, leave its pins and the tracks next to it open. Both are in
# place before the tree is evened out, because the placement estimate times
# a wide net faster.
create_ndr -name clock_trunk -width *2 -spacing *2
create_ndr -name clock_leaf -spacing *2

rule_clock_tree $clock_cell_padding
detailed_placement

# even out the trees
# Far sinks of a leaf are moved to a nearer one and the path to the latest
# sink is sped up first, since pads only delay.
set rehomed [rehome_far_sinks $clock_leaf_reach]
puts "far sinks moved to a nearer leaf: $rehomed"
set shortened [shorten_latest_path $clk_net 40 $clock_bypass_reach $clock_rehang_reach]
puts "clock cells bypassed or upsized toward the latest sink: $shortened"
set pads [balance_clock_tree $clk_net $clock_pad_masters $clock_pad_threshold $clock_pad_tolerance]
puts "clock pads: $pads"
puts "clock nets with a routing rule: [rule_clock_tree $clock_cell_padding]"
detailed_placement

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
