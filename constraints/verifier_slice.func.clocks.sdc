# Verifier slice, clock and case analysis of the functional mode (ps, fF)

# clock
set period 1176
create_clock -name clk -period $period [get_ports clk]

# Scan is off in mission mode, where the tester ties both pins low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
