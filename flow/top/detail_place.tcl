# salado_mv detailed placement

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/top/report.tcl
source flow/top/budgets.tcl

load_stage 5_global_place
read_constraints
read_budgets func
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_top_stage 6_detail_place -

save_stage 6_detail_place
