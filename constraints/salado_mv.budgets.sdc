# Slice port budgets as requirements at the four slice pins, for the top's layout flow only (ps)

# The top's placement and repair time each slice through its Liberty view, which holds the slice's real
# inside delays and not its budgets. This file is read after the top's own SDC of the same mode and
# adds each budget at the slice pin. Sign-off never reads it, because the flat check judges the
# budgets against the slices' own registers.
#
# The budgets are taken from the slice's own SDC of the mode named by slice_budget_mode. That file is
# run in an interpreter of its own, where get_ports, all_inputs and all_outputs return the slice's
# pin names and the delay commands only record their values.

if {![info exists slice_budget_mode] || $slice_budget_mode ni {func shift}} {
    error "set slice_budget_mode to func or shift before reading [info script]"
}
set slice_sdc [file join [file dirname [info script]] verifier_slice.$slice_budget_mode.sdc]

# slice pins by direction
set slice_master [[ord::get_db] findMaster verifier_slice]
if {$slice_master eq "NULL"} {
    error "no verifier_slice master in the design"
}
set slice_pins {input {} output {}}
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    dict lappend slice_pins [string tolower [$mterm getIoType]] [$mterm getName]
}

# slice SDC, read for its budgets
set reader [interp create]
$reader eval [list set pins $slice_pins]
$reader eval {
    set period {}
    set uncertainty {}
    set budgets {}

    proc get_ports {patterns} {
        global pins
        set found {}
        foreach pattern $patterns {
            set pattern [string map {[ \\[ ] \\]} $pattern]
            set matched [lsearch -all -inline [concat [dict get $pins input] [dict get $pins output]] $pattern]
            if {$matched eq ""} {
                error "get_ports $pattern matches no slice pin"
            }
            lappend found {*}$matched
        }
        return $found
    }
    proc all_inputs {} { dict get $::pins input }
    proc all_outputs {} { dict get $::pins output }
    proc all_clocks {} { return clk }
    proc at_mean_arrival {clock} { list -clock $clock }

    proc create_clock {args} {
        if {[lindex $args 0] ne "-name" || [lindex $args 1] ne "clk" || [lindex $args 2] ne "-period"} {
            error "unparsed clock in the slice SDC: create_clock $args"
        }
        set ::period [lindex $args 3]
    }
    proc set_clock_uncertainty {side value clocks} {
        if {$side ni {-setup -hold} || $clocks ne "clk"} {
            error "unparsed uncertainty in the slice SDC: $side $value $clocks"
        }
        dict set ::uncertainty [string range $side 1 end] $value
    }

    # One delay per port and side; a later command replaces an earlier one, as in the timer.
    proc record_delay {kind arguments} {
        set sides {max min}
        set values {}
        while {[string match -* [lindex $arguments 0]] && ![string is double [lindex $arguments 0]]} {
            set arguments [lassign $arguments option]
            switch -- $option {
                -clock {
                    set arguments [lassign $arguments clock]
                    if {$clock ne "clk"} {
                        error "$kind delay against $clock in the slice SDC"
                    }
                }
                -max - -min { set sides [string range $option 1 end] }
                default { error "unparsed option $option of a $kind delay in the slice SDC" }
            }
        }
        if {[llength $arguments] != 2} {
            error "unparsed $kind delay in the slice SDC: $arguments"
        }
        lassign $arguments value ports
        foreach port $ports {
            foreach side $sides {
                dict set ::budgets $port kind $kind
                dict set ::budgets $port $side $value
            }
        }
    }
    proc set_input_delay {args} { record_delay input $args }
    proc set_output_delay {args} { record_delay output $args }

    # Settings that set no budget are left to the top's own SDC.
    foreach command {set_case_analysis set_timing_derate set_driving_cell set_load get_lib_cells} {
        proc $command {args} {}
    }
    rename source tcl_source
    proc source {file} {
        if {$file eq "/opt/signoff/sdc.tcl"} {
            return
        }
        uplevel #0 [list tcl_source $file]
    }
}
$reader eval [list source $slice_sdc]
set slice_period [$reader eval {set period}]
set slice_uncertainty [$reader eval {set uncertainty}]
set slice_budgets [$reader eval {set budgets}]
interp delete $reader
if {$slice_period eq "" || [dict size $slice_uncertainty] != 2 || [dict size $slice_budgets] == 0} {
    error "$slice_sdc gives no period, uncertainty or port budget for clk"
}

# requirements at the slice pins
# A slice input must arrive between its minimum and maximum budget past the mean edge, which is an
# output delay at the pin. A slice output may change from its inside share past the mean edge, which
# is an input delay at the pin. Both keep the top's uncertainty, so it is taken out of the values.
#
# The reference register's clock path carries the 5% derate, so a delay against it counts from its
# early or its late arrival, whichever is worse, about 25 ps off the mean at SS. At the outputs that
# is the whole offset, because the timer credits no common clock path to a delay at a pin. At the
# inputs the common path with the launching register gives most of it back, so these take a guard
# for the gap between the mean of the top's registers and each slice's own (up to about 10 ps at
# either corner) and the wire inside the slice up to its first cell.
set input_guard 15

# The same register as the top's own port delays, which a session of several corners names.
if {[info exists ::port_reference]} {
    set reference [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
} else {
    set reference [at_mean_arrival clk]
}
set setup_uncertainty [dict get $slice_uncertainty setup]
set hold_uncertainty [dict get $slice_uncertainty hold]
foreach slice [get_cells -filter "ref_name == verifier_slice" *] {
    set instance [get_full_name $slice]
    dict for {port budget} $slice_budgets {
        if {![dict exists $budget max] || ![dict exists $budget min]} {
            error "$slice_sdc gives $port no -max or no -min budget"
        }
        set pin [get_pins $instance/$port]
        set late [expr {$slice_period - $setup_uncertainty - [dict get $budget max]}]
        set early [expr {$hold_uncertainty - [dict get $budget min]}]
        if {[dict get $budget kind] eq "input"} {
            set_output_delay {*}$reference -max [expr {$late + $input_guard}] $pin
            set_output_delay {*}$reference -min [expr {$early - $input_guard}] -add_delay $pin
        } else {
            set_input_delay {*}$reference -max $late $pin
            set_input_delay {*}$reference -min $early -add_delay $pin
        }
    }
}
