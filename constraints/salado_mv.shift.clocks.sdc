# Salado-MV top level, clocks and case analysis of the scan shift mode (ps, fF)

# clocks
# In shift the clock generator feeds both clock ports from the 100 MHz tester clock, in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

# While shifting, scan enable is high and test mode bypasses the reset synchronizers, so the tester drives rst_n
# and s_axil_aresetn directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
