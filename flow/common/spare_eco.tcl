# Metal-only ECO with the spare cells of the floorplan
#
# A patch is written as gates on nets of the routed database. Each gate takes
# the nearest free spare of its cell, cuts its inputs off the group's tie net
# and gives it a new output net. No cell is added, removed, moved or resized.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_used {}
set spare_touched [dict create]
set spare_register_names [dict create]
set spare_registers {}

# pin order of the spare cells
set spare_inputs {
  INVx1_ASAP7_75t_L   {A}
  BUFx2_ASAP7_75t_L   {A}
  NAND2x1_ASAP7_75t_L {A B}
  NOR2x1_ASAP7_75t_L  {A B}
  AOI21x1_ASAP7_75t_L {A1 A2 B}
  OAI21x1_ASAP7_75t_L {A1 A2 B}
  XOR2x2_ASAP7_75t_L  {A B}
}

proc touch_net {net} {
  dict set ::spare_touched [$net getName] $net
}

# registers by RTL name
# Synthesis appends the register's kind ($_DFFE_PP_ and the like) to the
# instance name, and the database escapes its brackets, so the names are
# matched without either.
proc register_inst {name} {
  if {[dict size $::spare_register_names] == 0} {
    foreach inst [$::spare_block getInsts] {
      set key [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
      if {[string match "DFF*" [[$inst getMaster] getName]] || [string match "SDF*" [[$inst getMaster] getName]]} {
        dict lappend ::spare_register_names $key $inst
      }
    }
  }
  if {![dict exists $::spare_register_names $name]} {
    error "no register $name in the database"
  }
  set found [dict get $::spare_register_names $name]
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc register_pin {name pin} {
  set iterm [[register_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "register $name has no pin $pin"
  }
  return $iterm
}

# The flops have an inverted output only, so a register's value is read
# through its QN net, which holds the complement.
proc register_complement {name} {
  set net [[register_pin $name QN] getNet]
  if {$net eq "NULL"} {
    error "register $name drives nothing from QN"
  }
  return $net
}

# Takes the functional data pin of a register off its net and returns that
# net, which still holds the old next state.
proc cut_data {name} {
  set iterm [register_pin $name D]
  set net [$iterm getNet]
  $iterm disconnect
  touch_net $net
  return $net
}

proc connect_data {name net} {
  set iterm [register_pin $name D]
  if {[$iterm getNet] ne "NULL"} {
    error "register $name still has its data pin on [[$iterm getNet] getName]"
  }
  $iterm connect $net
  touch_net $net
  lappend ::spare_registers $name
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# where a net is driven from: its driving cell, or its input pin
proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  return [inst_centre [net_driver $net]]
}

proc port_net {name} {
  set bterm [$::spare_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name in the database"
  }
  return [$bterm getNet]
}

# Takes the driver of an output port's net onto a net of its own and returns
# that net, which still holds the old output. The port's net keeps its
# other loads, so an output that also feeds logic inside cannot be cut here.
proc cut_port {name} {
  set net [port_net $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      error "port $name also feeds [[$iterm getInst] getName], so its driver cannot be moved alone"
    }
  }
  if {$driver eq "NULL"} {
    error "port $name has no driving cell"
  }
  set old [odb::dbNet_create $::spare_block "eco_${name}_old"]
  $driver disconnect
  $driver connect $old
  touch_net $net
  touch_net $old
  return $old
}

# Moves the driver of a patch net onto an output port's net, which cut_port
# left without one, and drops the patch net.
proc connect_port {name net} {
  set port [port_net $name]
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      error "port $name is still driven by [[$iterm getInst] getName]"
    }
  }
  set driver [lindex [$net getITerms] 0]
  if {[llength [$net getITerms]] != 1 || ![$driver isOutputSignal]} {
    error "net [$net getName] must hold its driver alone"
  }
  $driver disconnect
  $driver connect $port
  dict unset ::spare_touched [$net getName]
  odb::dbNet_destroy $net
  touch_net $port
  lappend ::spare_registers $name
}

# free spares of a cell: in a group, output open, not yet taken
proc spare_free {inst} {
  if {![string match "${::spare_prefix}*" [$inst getName]]} {
    return 0
  }
  if {[lsearch -exact $::spare_used [$inst getName]] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {master x y} {
  set best NULL
  set best_distance 1e30
  foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![spare_free $inst]} {
      continue
    }
    lassign [inst_centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $master left"
  }
  return [list $best $best_distance]
}

# One gate of the patch on a spare. The spare goes near the mean of the
# cells that drive its inputs and of the extra cells in near, which are
# the loads that its output will reach.
proc spare_gate {label master inputs {near {}}} {
  set pins [dict get $::spare_inputs $master]
  if {[llength $pins] != [llength $inputs]} {
    error "$label: $master takes [llength $pins] inputs, [llength $inputs] given"
  }
  set points {}
  foreach net $inputs {
    lappend points [net_source $net]
  }
  foreach inst $near {
    lappend points [inst_centre $inst]
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  lassign [nearest_spare $master $x $y] spare distance

  # The floorplan marks spares and their tie nets dont_touch. A used spare
  # becomes logic and loses the mark; the tie net keeps it.
  $spare setDoNotTouch 0
  foreach pin $pins net $inputs {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      touch_net $tie
      set held [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch $held
    }
    $iterm connect $net
    touch_net $net
  }
  set output [odb::dbNet_create $::spare_block "eco_$label"]
  [$spare findITerm Y] connect $output
  touch_net $output
  lappend ::spare_used [$spare getName]
  lappend ::spare_report [list $label [$spare getName] $master [expr {$distance / $::spare_dbu}]]
  return $output
}

# AND of several signals, each given as {net polarity} with polarity 1 where
# the net holds the signal and 0 where it holds the complement. Pairs of
# complements go through NOR2 and pairs of signals through NAND2, so the tree
# alternates without inverters. Returns {net polarity} of the result.
proc spare_and {label terms {near {}}} {
  set level 0
  while {[llength $terms] > 1} {
    set next {}
    set positive {}
    set negative {}
    foreach term $terms {
      if {[lindex $term 1]} {
        lappend positive $term
      } else {
        lappend negative $term
      }
    }
    set index 0
    while {[llength $negative] >= 2} {
      set pair [lrange $negative 0 1]
      set negative [lrange $negative 2 end]
      set net [spare_gate "${label}_${level}_n$index" NOR2x1_ASAP7_75t_L [lmap term $pair {lindex $term 0}] $near]
      lappend next [list $net 1]
      incr index
    }
    while {[llength $positive] >= 2} {
      set pair [lrange $positive 0 1]
      set positive [lrange $positive 2 end]
      set net [spare_gate "${label}_${level}_p$index" NAND2x1_ASAP7_75t_L [lmap term $pair {lindex $term 0}] $near]
      lappend next [list $net 0]
      incr index
    }
    set left [concat $positive $negative]
    if {[llength $left] == 1 && [llength $next] > 0} {
      lappend next [lindex $left 0]
    } elseif {[llength $left] == 1} {
      return [lindex $left 0]
    } elseif {[llength $left] == 2} {
      # one of each polarity: the complement is turned
      set turned [spare_gate "${label}_${level}_i$index" INVx1_ASAP7_75t_L [list [lindex $left 1 0]] $near]
      set net [spare_gate "${label}_${level}_p$index" NAND2x1_ASAP7_75t_L [list [lindex $left 0 0] $turned] $near]
      lappend next [list $net 0]
    }
    set terms $next
    incr level
  }
  return [lindex $terms 0]
}

# takes out the wires of every net that the patch touched
proc spare_unroute {} {
  dict for {name net} $::spare_touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $::spare_touched]
}

# the used spares, one line each, in the form that the spare check reads
proc write_spare_list {file_name} {
  set out [open $file_name w]
  puts $out "# spares used by the metal-only ECO: label, distance in um from the cells it joins"
  foreach entry $::spare_report {
    lassign $entry label inst master distance
    puts $out [format "used %-24s %-22s # %s %.1f um" $inst $master $label $distance]
  }
  close $out
}

# the registers whose data pin the patch moved, and the ports whose driver it replaced
proc write_register_list {file_name} {
  set out [open $file_name w]
  puts $out "# registers whose next state the metal-only ECO changed, and output ports it drives anew"
  foreach name [lsort $::spare_registers] {
    puts $out $name
  }
  close $out
}
