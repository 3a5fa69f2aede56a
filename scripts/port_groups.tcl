# Worst setup and hold at the top's ports, by group

proc port_group {name} {
  switch -glob -- $name {
    clk - axi_clk { return clock }
    msg_ready - vrd_valid - vrd_data* { return stream_out }
    msg_* - vrd_ready { return stream_in }
    rst_n - s_axil_aresetn { return reset }
    s_axil_* { return axi }
    scan_* - test_mode { return scan }
  }
  return other
}

# {group {max {slack port} min {slack port}}}, slacks in ps, for the ports that have a timed path
proc port_group_slacks {} {
  set worst {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set group [port_group $name]
    if {$group eq "clock"} {
      continue
    }
    set side_option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set paths [find_timing_paths $side_option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {![dict exists $worst $group $side] || $slack < [lindex [dict get $worst $group $side] 0]} {
        dict set worst $group $side [list $slack $name]
      }
    }
  }
  return $worst
}
