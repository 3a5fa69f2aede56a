# Verifier slice, functional mode (ps, fF), for all four instances

source [file join [file dirname [info script]] verifier_slice.func.clocks.sdc]

# partition budgets
# Every slice port but the scan ports is registered on both sides of the boundary. The top's registers and wires
# get 60% of the period on each input and each output, which leaves 40% inside. rst_n arrives synchronized and
# takes the same budget.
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

set slice_inputs [get_ports {rst_n beat_* sch_hold sch_rsp_*}]
set slice_outputs [get_ports {sch_req_* vrd_*}]
set_input_delay {*}$core -max $outside $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_output_delay {*}$core -max $outside $slice_outputs

# The top's registers are clocked up to 40 ps after the slices' mean arrival, so each output must hold for that
# long past the mean edge.
set capture_spread 40
set_output_delay {*}$core -min [expr {-$capture_spread}] $slice_outputs

# scan ports
# In mission mode a chain runs from a top port to the first flop's SI pin, and from the last flop to a top port,
# with no top register between. The top's 470 ps outside and its wire then take 80% of the period, and the slice
# keeps 20% for its own buffer and the flop.
set scan_outside [expr {0.8 * $period}]
set_input_delay {*}$core -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_outside [get_ports scan_out*]
# A scan output is taken by no top register but leaves at a top port, whose delays count from the mean of the
# top's own registers. The top's tree brings that mean to the slices' mean within 10 ps, so a scan output holds
# 10 ps past the mean edge. With the 40 ps of the register outputs, a chain's end had a window of a few ps
# between setup at SS and hold at FF, and on run S14 the hold buffers left scan_out[3] 8 ps short of setup.
set scan_capture_spread 10
set_output_delay {*}$core -min [expr {-$scan_capture_spread}] [get_ports scan_out*]
