# Stage databases: the netlist at the start, one database and DEF per stage

set results $::env(RESULTS)

proc read_netlist {} {
  global design
  read_verilog $::env(NETLIST)
  link_design $design
}

proc load_stage {stage} {
  global results
  read_db $results/$stage.odb
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
}

# A constraint that matches nothing only warns, so any warning while the SDC
# is read stops the stage.
proc read_constraints {} {
  global platform
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR)[^\n]*} $messages warning]} {
    error "constraints in $::env(SDC) do not read clean: $warning"
  }
  source $platform/setRC.tcl
}

# Spare flops have their clock pin tied low, so the timer lists them as
# unclocked. Those lines alone are let through.
proc check_constraints {} {
  global spare_prefix
  utl::teeStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]
  set report [utl::teeStringEnd]
  if {$clean} {
    return
  }
  set spare_clocks 0
  set heading ""
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> heading]} {
      if {$heading eq "unclocked register/latch pins" && [info exists spare_prefix]} {
        continue
      }
      break
    }
    if {$heading eq "unclocked register/latch pins" && [regexp "^\\s+${spare_prefix}\[0-9\]+_\\w+/CLK\$" $line]} {
      incr spare_clocks
      continue
    }
    set heading ""
    break
  }
  if {$spare_clocks == 0 || $heading ne "unclocked register/latch pins"} {
    error "the constraints leave endpoints or clocks open"
  }
  puts "unclocked spare flops let through: $spare_clocks"
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}
