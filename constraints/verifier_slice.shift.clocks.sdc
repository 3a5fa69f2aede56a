# Verifier slice, clock and case analysis of the scan shift mode (ps, fF)

# clock
set period 10000
create_clock -name clk -period $period [get_ports clk]

# Scan enable and test mode are held high while shifting.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
