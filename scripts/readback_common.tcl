# Verdicts and clean reads shared by the read-back sessions

set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(READBACK_HANDOFF)
set work $::env(READBACK_WORK)
set_thread_count $::env(READBACK_THREADS)

set result_file [open $::env(READBACK_RESULT) w]
set failures 0

proc record {args} {
  puts $::result_file [join $args]
}

proc verdict {status text} {
  puts $::result_file "$status $text"
  puts "$status $text"
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

proc need_view {path} {
  if {![file readable $path]} {
    verdict FAIL "missing file: $path"
    finish
  }
}

# Every message of the reader is kept, and a warning or an error fails the read unless a waiver's pattern
# matches it. A waiver is a pair of a pattern and its reason.
proc read_clean {what waivers script} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  set clean 1
  set waived {}
  foreach line [split $text \n] {
    if {![regexp {^\[(WARNING|ERROR)} $line]} {
      continue
    }
    set reason ""
    foreach {pattern why} $waivers {
      if {[regexp -- $pattern $line]} {
        set reason $why
        break
      }
    }
    if {$reason eq ""} {
      verdict FAIL "reading $what: $line"
      set clean 0
    } else {
      dict lappend waived $reason $line
    }
  }
  if {$status != 0} {
    verdict FAIL "reading $what stopped: [lindex [split $message \n] 0]"
    set clean 0
  }
  dict for {reason lines} $waived {
    record WAIVED "reading $what: [llength $lines] message(s), $reason: [lindex $lines 0]"
  }
  if {$clean} {
    record READ $what
  }
  return $clean
}

# The two response bits that are tied low inside (s_axil_bresp[0], s_axil_rresp[0]) have no timing group, and
# the Liberty reader warns of it. The arc check holds every other pin to its arcs.
set liberty_waivers {
  {salado_mv_..\.lib.* s_axil_[br]resp\[0\] } "a response bit tied low has no arcs"
}

# Pins of the block's Liberty cell and the check arcs and clock-to-output arcs that reach them, one line a pin
proc record_liberty {view} {
  set cell [lindex [get_lib_cells -quiet $view/salado_mv] 0]
  if {$cell eq ""} {
    verdict FAIL "$view has no cell salado_mv"
    return
  }
  set arcs [dict create]
  foreach edge [get_timing_edges -of_objects $cell] {
    dict lappend arcs [[$edge to] name] "[string map {{ } _} [$edge role]]:[[$edge from] name]"
  }
  foreach pin [get_lib_pins $view/salado_mv/*] {
    set name [get_property $pin name]
    set found [expr {[dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {}}]
    record LIBPIN $view $name [get_property $pin direction] {*}$found
  }
}

proc finish {} {
  puts $::result_file "END $::env(READBACK_STEP)"
  close $::result_file
  exit [expr {$::failures > 0}]
}
