# Scan chains stitched by placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follows a clock or enable pin back through clock gates and buffers to the
# port that drives it. An inverter on the way marks the result.
proc source_port {iterm} {
  set suffix ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return "[$bterm getName]$suffix"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKINVDC|INV)} $master]} {
      if {[string match *INV* $master]} {
        set suffix [expr {$suffix eq "" ? "_inverted" : ""}]
      }
      set iterm [$inst getFirstInput]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The core point nearest to a port, where its scan buffer starts out.
proc port_centre {name} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - $margin))}]
  set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - $margin))}]
  return [list $x $y]
}

# Removes a cell whose outputs drive nothing, and then the drivers that it
# leaves without loads, such as the tie cell behind a scan output.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if {$driver ne "" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
      remove_unloaded [$driver getInst]
    }
  }
}

proc add_buffer {master name input_net output_net location} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$cell getFirstInput] connect $input_net
  [$cell getFirstOutput] connect $output_net
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

proc mean_location {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # Spare flops keep their tied pins and stay out of the chains.
  if {[string match $spare_prefix* [$inst getName]]} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL" || [[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan flop [$inst getName] is stitched already"
  }
  set clock [source_port [$inst findITerm CLK]]
  dict lappend flops_by_clock $clock $inst
}
foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $scan_chain_groups $clock]} {
    error "[llength [dict get $flops_by_clock $clock]] scan flops are clocked from '$clock', which has no chains"
  }
}

# chain order
# Each clock's scan flops are cut into bands of equal count across the edge
# that holds the scan pins, one band a chain. A chain runs away from that edge
# along one half of its band and back along the other, so both of its ends lie
# near their ports.
if {$scan_pin_edge in {east west}} {
  set across 1
  set along 0
} else {
  set across 0
  set along 1
}
set from_edge [expr {$scan_pin_edge in {east north} ? "-decreasing" : "-increasing"}]
set to_edge [expr {$from_edge eq "-decreasing" ? "-increasing" : "-decreasing"}]

set chains [dict create]
dict for {clock chain_ids} $scan_chain_groups {
  if {![dict exists $flops_by_clock $clock]} {
    error "clock $clock has scan chains but no scan flops"
  }
  set placed {}
  foreach inst [dict get $flops_by_clock $clock] {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -decreasing -index [expr {$across + 1}] $placed]
  set count [llength $placed]
  set chain_count [llength $chain_ids]
  for {set band 0} {$band < $chain_count} {incr band} {
    set first [expr {$band * $count / $chain_count}]
    set last [expr {($band + 1) * $count / $chain_count - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set out [lsort -integer $from_edge -index [expr {$along + 1}] [lrange $members 0 [expr {$half - 1}]]]
    set back [lsort -integer $to_edge -index [expr {$along + 1}] [lrange $members $half end]]
    set order {}
    foreach entry [concat $out $back] {
      lappend order [lindex $entry 0]
    }
    dict set chains [lindex $chain_ids $band] $order
  }
}

# stitch
set scan_en_net [port_net $scan_enable_port]
set leaf_count 0
set chain_buffers {}
set listing [open $results/scan_chains.txt w]
puts $listing "# chain scan_in scan_out length, then its flops from scan_in to scan_out"
puts $listing "# each QN drives the next SI, so every flop inverts the shifted bit"
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set in_port "$scan_in_port\[$chain\]"
  set out_port "$scan_out_port\[$chain\]"

  set in_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  add_buffer $scan_leaf_buffer "scan_in_buffer_$chain" [port_net $in_port] $in_net [port_centre $in_port]
  set previous $in_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The scan output is tied low until its chain exists.
  set out_net [port_net $out_port]
  set driver [net_driver $out_net]
  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    remove_unloaded $tie
  }
  add_buffer $scan_leaf_buffer "scan_out_buffer_$chain" $previous $out_net [port_centre $out_port]

  # scan enable, one leaf buffer for every scan_leaf_size flops
  # A buffer never takes the name of a net, because Verilog keeps instances
  # and wires in one namespace and the written netlist would not read back.
  set chain_net [odb::dbNet_create $block "scan_en_chain_$chain"]
  set leaf_places {}
  for {set first 0} {$first < [llength $order]} {incr first $scan_leaf_size} {
    set group [lrange $order $first [expr {$first + $scan_leaf_size - 1}]]
    set leaf_net [odb::dbNet_create $block "scan_en_leaf_$leaf_count"]
    set places {}
    foreach flop $group {
      [$flop findITerm SE] connect $leaf_net
      lappend places [centre $flop]
    }
    set place [mean_location $places]
    add_buffer $scan_leaf_buffer "scan_en_leaf_buffer_$leaf_count" $chain_net $leaf_net $place
    lappend leaf_places $place
    incr leaf_count
  }
  lappend chain_buffers $chain_net [mean_location $leaf_places] $chain

  puts $listing "chain $chain $in_port $out_port [llength $order]"
  foreach flop $order {
    puts $listing "  [$flop getName]"
  }
}
close $listing

set root_net [odb::dbNet_create $block "scan_en_root"]
add_buffer $scan_buffer "scan_en_root_buffer" $scan_en_net $root_net [port_centre $scan_enable_port]
foreach {chain_net place chain} $chain_buffers {
  add_buffer $scan_buffer "scan_en_chain_buffer_$chain" $root_net $chain_net $place
}

# Clock gates must pass the clock in shift, so their SE comes from scan_en.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [source_port [$inst findITerm SE]]
    if {$enable ne $scan_enable_port} {
      error "clock gate [$inst getName] has SE from '$enable', not $scan_enable_port"
    }
  }
}

set lengths {}
dict for {chain order} $chains {
  lappend lengths [llength $order]
}
puts "scan chains: [dict size $chains], [tcl::mathop::+ {*}$lengths] flops,\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain, $leaf_count enable leaves"
