# Salado-MV top level, clocks and case analysis of the scan shift mode from release 2.2 (ps, fF)

source [file join [file dirname [info script]] salado_mv.shift.clocks.sdc]
