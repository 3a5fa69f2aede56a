# salado_mv Liberty view at one corner

# One corner a session, with the slice's own view of that corner, because with several corners loaded
# every view gets the slow clock-to-output. The SDC is read with SDC_NO_DRIVERS set, so that the port
# driving cell is not counted into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  error "timing views are written from the SDC without drivers: set SDC_NO_DRIVERS"
}
source flow/top/settings.tcl
set view_corner $::env(VIEW_CORNER)
set liberty_corners [list $view_corner]
set block_libs [list [file dirname $::env(SLICE_LIB)]/verifier_slice_[string tolower $view_corner].lib]
source flow/common/libraries.tcl
source flow/common/design.tcl

set stage $::env(HANDOFF_STAGE)
load_stage $stage
# axi_clk is generated on its own port from the clk port, with no path inside
# the block between them, so the timer's note on it (STA-1062) is expected.
suppress_message STA 1062
set ::clock_tree_built 1
read_constraints
read_spef $results/$stage.spef

set name [string tolower $view_corner]
write_timing_model -library_name ${design}_$name -cell_name $design $::env(VIEW_OUT)
report_clock_latency
