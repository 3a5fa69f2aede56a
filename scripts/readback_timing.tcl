# Interface timing of the two copies from the hand-off Liberty view, one mode and corner

source scripts/readback_common.tcl

set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set name [string tolower $corner]
set liberty $handoff/salado_mv_$name.lib
set constraints $work/chip_${mode}_$corner.sdc
need_view $handoff/salado_mv.lef
need_view $liberty

# views
read_clean "technology and cell LEFs" {} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
}
read_clean salado_mv.lef {} {
  read_lef $handoff/salado_mv.lef
}
# The hand-off constraints drive the inputs through a kit buffer, which the chip constraints keep.
read_clean "kit buffers at $corner" {} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib.gz]
}
read_clean salado_mv_$name.lib $liberty_waivers {
  read_liberty $liberty
}
read_clean "chip netlist" {} {
  read_verilog $work/chip.v
  link_design readback_chip
}
record_liberty salado_mv_$name

if {![file readable $constraints]} {
  verdict FAIL "no chip constraints of the $mode mode at $corner, because they could not be written"
  finish
}

# chip constraints
# axi_clk is generated on its own chip port from clk, with no path between the two ports, and the timer notes it.
set clock_waivers {
  {STA-1062\].* axi_clk } "axi_clk is generated on its own port"
}
read_clean "chip constraints of $mode" $clock_waivers {
  read_sdc $constraints
}

# block ports by group
set groups [dict create]
set listing [open $work/ports.txt]
foreach line [split [read $listing] \n] {
  lassign $line port direction group
  if {$group ni {"" -}} {
    dict lappend groups $group [list $port $direction]
  }
}
close $listing

# worst slack by group and copy
# Every path from or to a chip port of the group is found, one per endpoint, so that a port with no path
# shows as untimed.
proc port_paths {delay option ports} {
  set found {}
  if {[llength $ports] == 0} {
    return $found
  }
  set count [expr {2 * [llength $ports]}]
  foreach end [find_timing_paths -path_delay $delay $option [get_ports $ports] -group_path_count $count \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set point [expr {$option eq "-from" ? [get_property $end startpoint] : [get_property $end endpoint]}]
    lappend found [get_full_name $point] [get_property $end slack]
  }
  return $found
}

set side_name [dict create max setup min hold]
foreach copy {u_port0 u_port1} {
  set prefix [string range $copy 2 end]_
  dict for {group members} $groups {
    set inputs {}
    set outputs {}
    foreach member $members {
      lassign $member port direction
      if {$direction eq "input"} {
        lappend inputs $prefix$port
      } else {
        lappend outputs $prefix$port
      }
    }
    foreach delay {max min} {
      set worst -
      set worst_port -
      set timed [dict create]
      foreach {option ports} [list -from $inputs -to $outputs] {
        foreach {port slack} [port_paths $delay $option $ports] {
          set port [string range $port [string length $prefix] end]
          dict set timed $port 1
          if {$worst eq "-" || $slack < $worst} {
            set worst $slack
            set worst_port $port
          }
        }
      }
      set untimed {}
      foreach port [concat $inputs $outputs] {
        set port [string range $port [string length $prefix] end]
        if {![dict exists $timed $port]} {
          lappend untimed $port
        }
      }
      if {$worst ne "-"} {
        set worst [format %.1f $worst]
      }
      set side [dict get $side_name $delay]
      record SLACK $mode $corner $copy $group $side $worst $worst_port [dict size $timed]
      record UNTIMED $mode $corner $copy $group $side {*}$untimed
    }
  }
}

finish
