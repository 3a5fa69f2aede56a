# Port delays counted from each corner's own reference register

# Each level's SDC counts its port delays from the mean clock arrival at that level's registers, at the
# register nearest that mean. Sign-off reads one corner a session and takes that register for its corner.
# A session of several corners would take one register for all of them, which sits elsewhere in the tree
# and shares another part of it with the port registers. On the top's run R8 that moved the fast corner's
# port hold by up to 2 ps against sign-off's register, and on the slice's run S14 it took a register 8.5 ps
# earlier at SS, which hid a 3.8 ps setup miss on a scan input. Our sessions of several corners therefore
# read each mode once for each corner, in a mode of that name, and name that corner's register in
# port_reference.

# {scene {clock pin}}: the register nearest the mean arrival of each clock at each scene, ranked as the
# sign-off command's at_mean_arrival ranks them in a session of one corner
proc mean_registers {clocks} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "the sign-off command's at_mean_arrival has no ::clock_arrival::sinks in this tool"
  }
  set found {}
  foreach clock $clocks {
    dict for {scene latencies} [::clock_arrival::sinks $clock] {
      set mean [::clock_arrival::mean $latencies]
      set ranked [lmap {pin time} $latencies {list [expr {abs($time - $mean)}] [get_full_name $pin]}]
      dict set found $scene $clock [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    }
  }
  return $found
}

# Reads {mode sdc ...} as one mode for each mode and corner, named MODE_CORNER, with its scene of the
# same name and, where the level has them (read_budgets), the slice budgets of the mode. The clocks of
# each mode are first read alone on the corners' own scenes, which find the registers and then keep no
# clock.
proc read_modes_by_corner {modes clocks} {
  global liberty_corners liberty_files platform
  source /opt/signoff/sdc.tcl
  set ::untimed_scenes $liberty_corners
  set references {}
  foreach {mode sdc} $modes {
    read_clean_sdc [string map {.sdc .clocks.sdc} $sdc] -mode clocks
    set_mode clocks
    set_propagated_clock [all_clocks]
    dict for {scene pins} [mean_registers $clocks] {
      dict set references $mode $scene $pins
    }
    delete_clock [all_clocks]
  }

  foreach {mode sdc} $modes {
    foreach corner $liberty_corners {
      set ::port_reference [dict get $references $mode $corner]
      read_clean_sdc $sdc -mode ${mode}_$corner
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $liberty_files($corner)
      if {[info commands read_budgets] ne ""} {
        read_budgets $mode -mode ${mode}_$corner
      }
      puts "port reference of ${mode}_$corner: $::port_reference"
    }
  }
  unset ::port_reference
  set_mode [lindex $modes 0]_[lindex $liberty_corners 0]
  source $platform/setRC.tcl
  return $references
}

# read_sdc that stops at a warning, but for the notes on modes without scenes (STA-3373, STA-1556)
proc read_clean_sdc {sdc args} {
  utl::teeStringBegin
  read_sdc {*}$args $sdc
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR)} $line] && ![regexp {STA-(3373|1556)} $line]} {
      error "constraints in $sdc do not read clean: $line"
    }
  }
}
