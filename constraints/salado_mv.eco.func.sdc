# Salado-MV top level, functional mode, from release 2.2 (ps, fF)

source [file join [file dirname [info script]] salado_mv.func.sdc]

# AXI reset pin to BVALID and RVALID
# The pin gates both valids directly so that they are low while it is low. Its fall is asynchronous to
# axi_clk and the fabric is in reset with it, so the path has no clock relation: the one-period bound on
# the pin's wire to its synchronizer does not apply to it. The testbench asserts both valids low at every
# clk edge while the pin is low and at every fall of the pin.
set_false_path -from [get_ports s_axil_aresetn] -to [get_ports {s_axil_bvalid s_axil_rvalid}]
