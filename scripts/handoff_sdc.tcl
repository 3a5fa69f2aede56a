# Constraints of one mode as the timer reads them on the top's final database, written out in full

source flow/top/settings.tcl
set liberty_corners SS
set block_libs [list [file dirname $::env(SLICE_LIB)]/verifier_slice_ss.lib]
source flow/common/libraries.tcl
source flow/common/design.tcl

set stage $::env(HANDOFF_STAGE)
load_stage $stage
suppress_message STA 1062
# The parasitics come first, as sign-off reads them, so that the SDC takes its reference registers on them.
read_spef $results/$stage.spef
set ::clock_tree_built 1
read_constraints
read_spef $results/$stage.spef
set_propagated_clock [all_clocks]

write_sdc -digits 3 $::env(VIEW_OUT)
