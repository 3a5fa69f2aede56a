# Salado-MV top level, scan shift mode (ps, fF)

source [file join [file dirname [info script]] salado_mv.shift.clocks.sdc]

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

# every port on the tester's 4 ns budget, the AXI side and chain 3 on axi_clk
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                           s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready
                           s_axil_aresetn scan_in[3]}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
                            s_axil_rvalid s_axil_rdata* s_axil_rresp* scan_out[3]}]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 3} continue
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {rst_n msg_valid msg_data* msg_first msg_last msg_tag* msg_length* msg_root_type*
                                    vrd_ready scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports [concat {msg_ready vrd_valid vrd_data*} $core_scan_out]]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$axi -max 4000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 4000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
