# Hand-off netlists of both levels read flat with their parasitics and one mode's hand-off constraints

source scripts/readback_common.tcl

# views
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set instances {u_slice0 u_slice1 u_slice2 u_slice3}
set views [list salado_mv.v verifier_slice.v salado_mv.spef verifier_slice.spef salado_mv.$mode.sdc]
foreach view $views {
  need_view $handoff/$view
}

# The project's flat reader takes its files from the environment, here the hand-off's own and the kit's
# SRAM views. It stops on a loaded net without parasitics.
set ::env(FLAT_DESIGN) salado_mv
set ::env(FLAT_CORNER) $corner
set ::env(FLAT_MACROS) {fakeram_256x128 fakeram_32x46 fakeram_256x64}
set ::env(FLAT_NETLISTS) [list $handoff/salado_mv.v $handoff/verifier_slice.v]
set ::env(FLAT_SPEF) $handoff/salado_mv.spef
set ::env(FLAT_BLOCK_SPEFS) [lmap instance $instances {string cat $instance = $handoff/verifier_slice.spef}]
set ::env(FLAT_SDC) $handoff/salado_mv.$mode.sdc

read_clean "technology, cell and SRAM LEFs" {} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $::env(FLAT_MACROS) {
    read_lef $platform/lef/$master.lef
  }
}

# axi_clk is generated on its own port from clk, with no path between the two ports, and the timer notes it.
set flat_waivers {
  {STA-1062\].* axi_clk } "axi_clk is generated on its own port"
}
if {![read_clean "both levels flat at $corner with their parasitics and the $mode constraints" $flat_waivers {
  source scripts/flat_design.tcl
}]} {
  finish
}
verdict PASS "both levels read flat at $corner: [llength [get_cells -hierarchical *]] instances,\
  every loaded net annotated, salado_mv.$mode.sdc read clean"

# reference pins of the port delays
# Their clock arrival at this corner lets the report compare a port reference table with the layout. The pins
# come from the constraints and from the table where the hand-off has one.
set text [read [set handle [open $::env(FLAT_SDC)]]]
close $handle
set names {}
foreach option [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text] {
  regexp {\{([^\}]*)\}} $option -> name
  lappend names $name
}
set table $handoff/port_reference.csv
if {[file readable $table]} {
  set handle [open $table]
  foreach line [split [read $handle] \n] {
    set fields [split $line ,]
    if {[llength $fields] == 7 && ![string match #* $line] && [lindex $fields 0] ne "mode"} {
      lappend names [lindex $fields 4]
    }
  }
  close $handle
}
foreach name [lsort -unique $names] {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    verdict FAIL "the port delays count from $name, which the netlist does not have"
    continue
  }
  record REFPIN $name [format %.1f [get_property $object arrival_min_rise]] \
    [format %.1f [get_property $object arrival_max_rise]]
}

# top ports as the netlist has them
# Loads and constants let the report confirm the ports that have no arcs in the Liberty view.
foreach port [get_ports *] {
  set net [get_nets -quiet -of_objects $port]
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  record NETPORT [get_full_name $port] [get_property $port direction] $loads $value
}

finish
