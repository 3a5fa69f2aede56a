# salado_mv taps

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/design.tcl

load_stage 1_floorplan

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $copy_halo_x -halo_width_y $copy_halo_y
source flow/common/taps.tcl
source flow/common/spares.tcl

save_stage 2_taps
