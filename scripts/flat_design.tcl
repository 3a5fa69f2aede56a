# Flat view of a level and its hardened blocks at one corner, with every loaded net annotated

set design $::env(FLAT_DESIGN)

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what '$path' is missing"
  }
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

source scripts/corner_libraries.tcl

# design
foreach netlist [env_list FLAT_NETLISTS] {
  need_file $netlist netlist
  read_verilog $netlist
}
link_design -hier $design

set blocks {}
foreach {instance spef} [string map {= " "} [env_list FLAT_BLOCK_SPEFS]] {
  if {[get_cells -quiet $instance] eq ""} {
    error "$design has no instance $instance"
  }
  need_file $spef "parasitics of $instance"
  dict set blocks $instance $spef
}

# Parasitics come before the constraints so that the mean clock arrival that the SDC takes is measured
# on them. They are read a second time after it, because a set_load that follows a read_spef is not
# timed until the parasitics are read again.
proc read_parasitics {} {
  global blocks
  read_spef [env_list FLAT_SPEF]
  dict for {instance spef} $blocks {
    read_spef -path $instance $spef
  }
}

need_file [env_list FLAT_SPEF] "parasitics of $design"
read_parasitics

set ::clock_tree_built 1
# The top's port delays count from the register that a session of the top alone takes at this corner,
# which the caller names, because the mean of at_mean_arrival would take in the slices' registers too.
if {[info exists ::env(FLAT_PORT_REFERENCE)]} {
  set ::port_reference $::env(FLAT_PORT_REFERENCE)
}
need_file [env_list FLAT_SDC] constraints
read_sdc [env_list FLAT_SDC]
set_propagated_clock [all_clocks]
read_parasitics

# Every driver whose net reaches another pin must be annotated. An unused memory output has no net, an
# unread input port is alone on its net, and a tie or a pin held by case analysis carries no timing, so
# these need no parasitics.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set open {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    set pin [get_pins -quiet $line]
    set net [get_nets -quiet -of_objects $pin]
    if {$pin eq ""} {
      set port [get_ports -quiet $line]
      if {$port eq ""} {
        error "unparsed line in the annotation report: $line"
      }
      set pin [sta::get_port_pin $port]
      set net [get_nets -quiet -of_objects $port]
    }
    if {$net eq "" || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set pins_on_net [llength [get_pins -quiet -of_objects $net]]
    incr pins_on_net [llength [get_ports -quiet -of_objects $net]]
    if {$pins_on_net > 1} {
      lappend open $line
    }
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "the annotation report has no count of partly annotated drivers"
  }
  if {[llength $open] > 0 || $partial > 0} {
    error "[llength $open] loaded nets have no parasitics (such as [lrange $open 0 3]),\
      and $partial drivers are annotated only in part"
  }
}

check_annotation
puts "design $design at $corner: [llength [get_cells -hierarchical *]] instances, [dict size $blocks] blocks by path"
