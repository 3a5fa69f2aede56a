# salado_mv abstract for chip placement and routing

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/design.tcl

load_stage $::env(HANDOFF_STAGE)

# Every layer from M1 to M9 is obstructed over the whole outline, so the chip routes around the block
# and reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
