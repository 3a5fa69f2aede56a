# Salado-MV top level, scan shift mode, from release 2.2 (ps, fF)

# Shift already times the AXI reset pin against axi_clk, through the test-mode bypass to BVALID and
# RVALID as well, so the mode is release 2.0's.
source [file join [file dirname [info script]] salado_mv.shift.sdc]
