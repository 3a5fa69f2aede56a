# Salado-MV top level, functional mode (ps, fF)

source [file join [file dirname [info script]] salado_mv.func.clocks.sdc]

# budgets count from the mean clock arrival at the top's own registers
source /opt/signoff/sdc.tcl
# A session of several corners, or one that also holds the slices' registers, names the register in
# port_reference, because at_mean_arrival would take one that a session of this corner alone does not.
if {[info exists ::port_reference]} {
    set_propagated_clock [all_clocks]
    set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
    set axi [list -clock axi_clk -reference_pin [get_pins [dict get $::port_reference axi_clk]]]
} else {
    set core [at_mean_arrival clk]
    set axi [at_mean_arrival axi_clk]
}

# ingress and verdict streams (RPC engine, west edge)
set rpc_inputs [get_ports {msg_valid msg_data* msg_first msg_last msg_tag* msg_length* msg_root_type* vrd_ready}]
set rpc_outputs [get_ports {msg_ready vrd_valid vrd_data*}]
set_input_delay {*}$core -max 470 $rpc_inputs
set_input_delay {*}$core -min 0 $rpc_inputs
set_output_delay {*}$core -max 470 $rpc_outputs
set_output_delay {*}$core -min 0 $rpc_outputs

# AXI4-Lite slave (fabric, north edge)
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                            s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
                             s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$axi -max 1290 $axil_inputs
set_input_delay {*}$axi -min 0 $axil_inputs
set_output_delay {*}$axi -max 1290 $axil_outputs
set_output_delay {*}$axi -min 0 $axil_outputs

# scan chains
# The chains still reach SI pins in mission mode, so their ports keep the RPC share of the period to stay timed.
# Chain 3 holds the axi_clk registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 3} continue
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 470 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 470 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 940 [get_ports {scan_in[3]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$axi -max 940 [get_ports {scan_out[3]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[3]}]

# resets
# rst_n and s_axil_aresetn are asynchronous and enter their own two-flop synchronizers, so hold is not checked
# and setup is replaced by a one-core-period bound on the wire from the pin to the first stage.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n s_axil_aresetn}]
# The same two reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
