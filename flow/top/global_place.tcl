# salado_mv global placement and the top's scan chains

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/top/report.tcl
source flow/top/fences.tcl
source flow/top/budgets.tcl

load_stage 4_scan_swap
read_constraints
read_budgets func
set_routing_layers -signal $signal_layers -clock $clock_layers

fence_new_cells
hold_crossing_nets

# The placer's own buffering is off, so that repair runs once, after the chains exist.
utl::teeStringBegin
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad \
  -overflow $place_overflow -keep_resize_below_overflow 0
set placer_log [utl::teeStringEnd]
set overflow [lindex [regexp -all -inline -nocase {overflow[^0-9]*([0-9.]+)} $placer_log] end]

# Chains are cut by location, so they follow the placement that just ended.
source flow/common/scan_stitch.tcl
global_connect
fence_new_cells

# slew, load and fanout repair, which also buffers the scan enable tree
estimate_parasitics -placement
repair_design
fence_new_cells

estimate_parasitics -placement
report_top_stage 5_global_place $overflow

save_stage 5_global_place
