# Timing in every mode at every corner of the session

# Reads each mode's SDC as a mode of its own. The first mode takes over the
# corners of the session as its scenes (SS, FF), and every later mode gets a
# scene per corner named MODE_CORNER. As in read_constraints, a warning while
# an SDC is read stops the stage, except the notes that a new mode has no
# scene yet (STA-3373) and that a mode has several (STA-1556).
proc read_modes {modes} {
  global liberty_corners liberty_files platform
  set first 1
  foreach {mode sdc} $modes {
    utl::teeStringBegin
    read_sdc -mode $mode $sdc
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
      if {[regexp {\[(WARNING|ERROR)} $line] && ![regexp {STA-(3373|1556)} $line]} {
        error "constraints in $sdc do not read clean: $line"
      }
    }
    if {!$first} {
      foreach corner $liberty_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $liberty_files($corner)
      }
    }
    set first 0
  }
  set_mode [lindex $modes 0]
  source $platform/setRC.tcl
}

# {scene setup_wns setup_tns hold_wns hold_tns} for every scene, in ps.
proc scene_slacks {} {
  set rows {}
  foreach scene [get_scenes] {
    if {[info exists ::untimed_scenes] && [get_name $scene] in $::untimed_scenes} {
      continue
    }
    set row [list [get_name $scene]]
    foreach side {max min} {
      lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    lappend rows $row
  }
  return $rows
}

# Prints the table and returns the worst setup and hold over all scenes as
# {setup_wns setup_tns hold_wns hold_tns}, each total taken from the scene
# with the worst slack of its kind.
proc report_scene_slacks {} {
  puts [format "%-12s %12s %12s %12s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  set worst_setup {}
  set worst_hold {}
  foreach row [scene_slacks] {
    lassign $row name setup_wns setup_tns hold_wns hold_tns
    puts [format "%-12s %12.1f %12.1f %12.1f %12.1f" $name $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$worst_setup eq "" || $setup_wns < [lindex $worst_setup 0]} {
      set worst_setup [list $setup_wns $setup_tns]
    }
    if {$worst_hold eq "" || $hold_wns < [lindex $worst_hold 0]} {
      set worst_hold [list $hold_wns $hold_tns]
    }
  }
  return [concat $worst_setup $worst_hold]
}

# Both modes hold scan_en and test_mode constant, so the timer puts no slew on
# the scan-enable tree and a plain repair leaves it alone. Sign-off holds that
# tree to the slew and load limits all the same, so this repair runs with the
# given ports free in the current mode, and their levels are put back after.
proc repair_design_with_free_ports {ports args} {
  set levels {}
  foreach port [get_ports $ports] {
    lappend levels $port [sta::pin_case_logic_value [sta::get_port_pin $port]]
  }
  unset_case_analysis [get_ports $ports]
  repair_design {*}$args
  foreach {port level} $levels {
    if {$level in {0 1}} {
      set_case_analysis $level $port
    }
  }
}
