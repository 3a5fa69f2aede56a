# Salado-MV top level, clocks and case analysis of the functional mode (ps, fF)

# clocks
set core_period 1176
create_clock -name clk -period $core_period [get_ports clk]
# The clock generator divides the same source for axi_clk and lands it in phase with clk.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

# Scan is off in mission mode, where the tester ties both pins low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
