# salado_mv clock trees

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/clock_report.tcl
source flow/common/report.tcl
source flow/top/fences.tcl
source flow/top/clocks.tcl
source flow/top/budgets.tcl
source flow/common/clock_balance.tcl

load_stage 6_detail_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]

# net names
# Where a net has the name of an instance (the scan enable buffers and their nets do), the SPEF
# reader takes that instance's pins for inner nodes of the net and leaves its loads unannotated.
# Such nets get a suffix here.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    for {set suffix 2} {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {incr suffix} {
      set new ${name}_net$suffix
    }
    $net rename $new
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# Puts a new buffer right behind the driver of a net and moves every load of the net behind it.
proc push_behind {net master name x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set output [add_clock_buffer $master $name $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# macro clocks off
# Left on, the tree builder gives the slices and the schema copies a macro tree of their own, which
# clocks the slices late and the copies early. The slices' clock pins come off and get the trunk below.
# Each copy has its own clock gate, which comes off the root and is hung on the register tree once it
# stands.
set clk_root [clock_root_net clk]
set slices {}
set copies {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $macro_clock_pin]
  if {[[$inst getMaster] getName] eq "verifier_slice"} {
    if {[$pin getNet] ne $clk_root} {
      error "[$inst getName] is not clocked from the clk root"
    }
    $pin disconnect
    lappend slices $inst
    continue
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate [$driver getInst]
  if {[[$gate findITerm CLK] getNet] ne $clk_root} {
    error "the clock gate [$gate getName] is not clocked from the clk root"
  }
  [$gate findITerm CLK] disconnect
  lappend copies $inst $gate
}
set copy_gate_names [lmap {copy gate} $copies {$gate getName}]
puts "macro clocks taken off: [llength $slices] slices, [expr {[llength $copies] / 2}] copy gates"

# register roots
# Each clock's registers move behind one buffer beside its port, so that a delay chain can later be
# put ahead of their tree without touching the trunk to the slices.
set register_nets {}
foreach port {clk axi_clk} {
  set x [ord::dbu_to_microns [[[$block findBTerm $port] getBBox] xCenter]]
  dict set register_nets $port [push_behind [clock_root_net $port] $cts_root_buffer ${port}_register_root \
    $x [expr {$core_top - 3.0}]]
}

# gated branches, then the roots
# Built in one call, the gated branches get no tree of their own and the gates are not balanced
# against the free registers. Built first, they are then balanced by the root call.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $copy_gate_names} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -apply_ndr none]
clock_tree_synthesis {*}$tree_options -clk_nets $gated_nets
clock_tree_synthesis {*}$tree_options -clk_nets [lmap net [dict values $register_nets] {$net getName}]

# copies on the register tree
# Each copy's gate stands beside its clock pin, fed one level above the nearest clk leaf buffer, as the
# slice feeds its macro gates. Fed beside a leaf buffer, the gate and the copy's clock pin took about
# 20 ps more than a leaf buffer and its flops, which made the copies the latest sinks of both levels.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets {*}[tree_nets [[$inst getFirstOutput] getNet]]
    }
  }
  return $nets
}

set leaves {}
foreach net [tree_nets [dict get $register_nets clk]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        lappend leaves $driver
      }
      break
    }
  }
}
if {[llength $leaves] == 0} {
  error "the clk tree has no leaf buffers"
}

foreach {copy gate} $copies {
  set pin [$copy findITerm $macro_clock_pin]
  lassign [pin_centre $pin] pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [lmap value [$leaf getLocation] {ord::dbu_to_microns $value}] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set box [$copy getBBox]
  set width [ord::dbu_to_microns [[$gate getMaster] getWidth]]
  if {$pin_x > [ord::dbu_to_microns [$box xCenter]]} {
    set x [expr {[ord::dbu_to_microns [$box xMax]] + $copy_halo_x + 0.5}]
  } else {
    set x [expr {[ord::dbu_to_microns [$box xMin]] - $copy_halo_x - 0.5 - $width}]
  }
  set feed [[$nearest getFirstInput] getNet]
  set parent [[$feed getFirstOutput] getInst]
  if {[string match BUF* [[$parent getMaster] getName]]} {
    set feed [[$parent getFirstInput] getNet]
  }
  [$gate findITerm CLK] connect $feed
  $gate swapMaster [[ord::get_db] findMaster $copy_gate_master]
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $pin_y]
  $gate setPlacementStatus PLACED
  puts [format "%s: %s on %s, above %s (%.1f um away)" [$copy getName] [$gate getName] [$feed getName] \
    [$nearest getName] $best]
}

# trunk to the slices
# An H-tree down the spine: one buffer at the port, repeaters every trunk_step, a split midway
# between the north and south slice pins, and one buffer at each pair's height that drives the
# two pins facing it across the spine.
set pins {}
foreach slice $slices {
  lappend pins [list $slice {*}[pin_centre [$slice findITerm $macro_clock_pin]]]
}
set pins [lsort -real -index 2 $pins]
set south [lrange $pins 0 1]
set north [lrange $pins 2 3]
set x_centre [expr {[tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 1}]] / 4.0}]
set y_south [expr {([lindex $south 0 2] + [lindex $south 1 2]) / 2.0}]
set y_north [expr {([lindex $north 0 2] + [lindex $north 1 2]) / 2.0}]
set y_split [expr {($y_south + $y_north) / 2.0}]
set y_start [expr {$core_top - 3.0}]

set steps [expr {max(1, int(ceil(($y_start - $y_split) / $trunk_step)))}]
set net $clk_root
for {set step 0} {$step <= $steps} {incr step} {
  set y [expr {$y_start - ($y_start - $y_split) * $step / $steps}]
  set net [add_clock_buffer $trunk_buffer clk_trunk_$step $net $x_centre $y]
}
foreach {side y members} [list north $y_north $north south $y_south $south] {
  set branch [add_clock_buffer $trunk_buffer clk_trunk_$side $net $x_centre $y]
  foreach entry $members {
    [[lindex $entry 0] findITerm $macro_clock_pin] connect $branch
  }
}
puts [format "slice trunk: %d buffers to the split at %.1f um, pairs at %.1f and %.1f um" \
  [expr {$steps + 1}] $y_split $y_north $y_south]

fence_new_cells
detailed_placement
estimate_parasitics -placement

# delay chains
# The tree builder ignores latencies set on pins, so the top's registers are brought to the slices'
# mean register arrival by buffers between the register root and the tree. axi_clk is then brought
# to the mean of the top's clk registers. The chain stands beside the first buffer of the tree, so
# that the long wire from the port is driven by the root buffer and not by a small delay buffer.
# Each round measures the delay that a buffer adds here, and a round adds no more buffers than
# can be taken without passing the target by more than the tolerance.
proc lengthen {port count} {
  global block delay_buffer chain_length chain_site
  set root [$block findInst ${port}_register_root]
  lassign [dict get $chain_site $port] x y
  for {set added 0} {$added < $count} {incr added} {
    dict incr chain_length $port
    set index [dict get $chain_length $port]
    push_behind [[$root getFirstOutput] getNet] $delay_buffer ${port}_delay_$index $x $y
  }
  fence_new_cells
  detailed_placement
  estimate_parasitics -placement
}

proc balance {port target} {
  global block balance_tolerance delay_chain_limit chain_length chain_site
  set root [$block findInst ${port}_register_root]
  set loads {}
  foreach iterm [[[$root getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "${port}_register_root drives [llength $loads] pins, not the first buffer of one tree"
  }
  lassign [pin_centre [lindex $loads 0]] x y
  dict set chain_site $port [list $x [expr {$y + 1.0}]]
  dict set chain_length $port 0
  set step 0.0
  set mean [mean_register_arrival $port]
  puts [format "%s: registers at %.1f ps, target %.1f ps" $port $mean $target]
  while {$target - $mean > $balance_tolerance} {
    set count [expr {$step > 0 ? int(floor(($target - $mean + $balance_tolerance) / $step)) : 1}]
    if {$count == 0} {
      break
    }
    if {[dict get $chain_length $port] + $count > $delay_chain_limit} {
      error "$port needs more than $delay_chain_limit delay buffers"
    }
    lengthen $port $count
    set before $mean
    set mean [mean_register_arrival $port]
    set step [expr {max(5.0, ($mean - $before) / $count)}]
    puts [format "%s: %d delay buffers, registers at %.1f ps" $port [dict get $chain_length $port] $mean]
  }
  if {abs($mean - $target) > $balance_tolerance} {
    puts [format "WARNING: %s registers arrive %+.1f ps from the target" $port [expr {$mean - $target}]]
  }
  return $mean
}

# even out the clk register tree
# Pads bring every branch of the top's own clk tree to its latest one before the chain moves the whole
# tree to the slices' mean, so that the top's registers and copies add no spread of their own.
set pads [balance_clock_tree [dict get $register_nets clk] $clock_pad_masters $clock_pad_threshold \
  $clock_pad_tolerance]
puts "clk register tree pads: $pads"
fence_new_cells
detailed_placement
estimate_parasitics -placement

set clk_mean [balance clk [slice_register_mean]]
balance axi_clk $clk_mean

# routing rules
# Every clock net gets twice the spacing, so that wires added beside it later couple no more than its
# neighbors do now, and the nets above the leaves, the trunk down the spine among them, also get twice
# the width, which halves the resistance of the long M6 and M7 runs.
create_ndr -name clock_trunk -width *2 -spacing *2
create_ndr -name clock_leaf -spacing *2
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set rule clock_leaf
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [branch_net $iterm] ne "" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set rule clock_trunk
    }
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock] && \
        [[[$iterm getInst] getMaster] getName] eq "verifier_slice"} {
      set rule clock_trunk
    }
  }
  assign_ndr -ndr $rule -net [$net getName]
  incr ruled
}
puts "clock nets with a routing rule: $ruled"

check_placement -verbose
global_connect
check_supplies

save_stage 7_cts

file mkdir $results/reports
report_cts -out_file $results/reports/7_cts.cts.txt
lassign [report_top_clocks $results/reports/7_cts.clocks.txt] pin_latest latest_register top_offset axi_offset skew
foreach {figure limit text} [list $pin_latest $slice_pin_budget "the latest slice clock pin" \
                               $latest_register $insertion_limit "the latest slice register" \
                               [expr {abs($axi_offset)}] $axi_match_window "axi_clk against the clk registers" \
                               $skew $skew_limit "clk skew across both levels"] {
  if {$figure > $limit} {
    puts [format "WARNING: %s at %.1f ps, over %d ps" $text $figure $limit]
  }
}
report_clock_skew

# The port budgets follow the mean register arrival only once the SDC is read with the trees built.
suppress_message STA 1062
set ::clock_tree_built 1
read_constraints
read_budgets func
estimate_parasitics -placement
log_run 7_cts [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] - -
