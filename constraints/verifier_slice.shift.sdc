# Verifier slice, scan shift mode (ps, fF), for all four instances

source [file join [file dirname [info script]] verifier_slice.shift.clocks.sdc]

# partition budgets, 60% of the period outside the slice as in mission mode
source /opt/signoff/sdc.tcl
# A session of several corners names the register in port_reference, because at_mean_arrival would take
# one that a session of this corner alone does not.
if {[info exists ::port_reference]} {
    set_propagated_clock [all_clocks]
    set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
} else {
    set core [at_mean_arrival clk]
}
set outside [expr {0.6 * $period}]

set slice_inputs [get_ports {rst_n beat_* sch_hold sch_rsp_* scan_in* scan_en test_mode}]
set slice_outputs [get_ports {sch_req_* vrd_*}]
set_input_delay {*}$core -max $outside $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_output_delay {*}$core -max $outside $slice_outputs
# The top's registers are clocked up to 40 ps after the slices' mean arrival, so each output must hold for that
# long past the mean edge.
set_output_delay {*}$core -min -40 $slice_outputs
# Scan outputs leave at top ports, which count from the top's own registers, within 10 ps of the slices' mean.
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min -10 [get_ports scan_out*]
