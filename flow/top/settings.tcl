# salado_mv layout settings

set design salado_mv
set macro_masters {fakeram_256x64}
set block_lefs [list $::env(SLICE_LEF)]

# The slice is timed by its own view once the slice flow has written one. Until then it is a black
# box, and only the top's own register paths and port paths are timed.
set block_libs {}
if {[info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
  set block_libs [list $::env(SLICE_LIB)]
}

# floorplan
# West to east: margin, port strip, west column, spine, east column, margin. South to north: margin,
# south slices, channel, north slices, margin. Block corners sit on 0.432 um across (site 0.054, M5
# pitch 0.048) and 2.16 um up (row 0.27, M4 pitch 0.048), so slice and copy pins land on tracks.
set core_margin 1.08
set port_strip_width 15.0
set spine_width 48.0
set channel_width 8.0
set max_channel_width 12.0
set grid_x 0.432
set grid_y 2.16
set slice_keep_out 2.16
set copy_halo_x 1.08
set copy_halo_y 0.54
set band_min_height 30.0

# The schema commit writes all four copies in the same cycle, so it is fenced into the band between
# the copy pairs. Dispatch, verdict merge and the AXI registers are left to the placer, which keeps
# them by their own pins: msg_valid and msg_ready lie at the north end of the west edge, the vrd_*
# pins at its south end and the AXI pins on the north edge. Fenced into the band as well, they cost
# a quarter more wire and about 30 ps of setup slack.
set band_modules {u_commit}

# pins
set west_pin_layer M4
set west_pin_pitch 0.672
set north_pin_layer M5
set north_pin_pitch 0.192
set pin_length 0.192
set port_buffer BUFx4_ASAP7_75t_L

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 20
set tap_reach 25

# spare cells
# The slice's group on the same pitch. Rows exist only in the port strip and
# the spine, so only tiles over those hold a group.
set spare_prefix spare_
set spare_pitch 16.0
set spare_distance_limit 20.0
set spare_members {
  inv0  INVx1_ASAP7_75t_L   low
  inv1  INVx1_ASAP7_75t_L   low
  buf   BUFx2_ASAP7_75t_L   low
  nand0 NAND2x1_ASAP7_75t_L high
  nand1 NAND2x1_ASAP7_75t_L high
  oai   OAI21x1_ASAP7_75t_L high
  tiehi TIEHIx1_ASAP7_75t_L -
  tielo TIELOx1_ASAP7_75t_L -
  nor0  NOR2x1_ASAP7_75t_L  low
  nor1  NOR2x1_ASAP7_75t_L  low
  aoi   AOI21x1_ASAP7_75t_L low
  xor   XOR2x2_ASAP7_75t_L  low
  flop  SDFHx1_ASAP7_75t_L  low
}

# power grid
set rail_strap_pitch 4.32
set top_strap_pitch 2.16
set m7_strap_pitch 5.4
set upper_strap_pitch 10.8

# scan
set scan_chain_groups {clk {0 1 2} axi_clk {3}}
set scan_pin_edge north
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {*u_core_sync* *u_axi_sync*}
set scan_leaf_size 24
set scan_buffer BUFx4_ASAP7_75t_L
set scan_leaf_buffer BUFx2_ASAP7_75t_L

# placement
set place_density 0.60
set place_overflow 0.05
set place_pad 1

# clock trees (ps, um)
set macro_clock_pin clk
# Each copy's gate drives the macro's clock pin (25 fF) alone, where the
# wrapper's ICGx1 gives a slew of about 300 ps, so the flow sizes it up.
set copy_gate_master ICGx5_ASAP7_75t_L
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 32
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 80.0
set delay_buffer BUFx4_ASAP7_75t_L
# Pads even out the clk register tree as in the slice.
set clock_pad_masters {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_pad_threshold 4.0
set clock_pad_tolerance 2.0
set slice_pin_budget 230
# The slice's clock pin to register latency, 490 ps of the plan less the 230 ps top budget, used only
# until the slice has a Liberty view.
set slice_latency_estimate 260
set balance_tolerance 10
set axi_match_window 50
set insertion_limit 600
set skew_limit 100
set delay_chain_limit 40

# repair behind the tree and in the ECO (ps)
# Hold is repaired on placement estimates behind the tree and on extracted wires in the ECO, never on
# the global-route estimate, which clocks the top's own registers about 50 ps late.
set setup_margin 0
set hold_margin 10
set hold_buffer BUFx2_ASAP7_75t_L
set hold_setup_reserve 60
# The slice's constraints let its outputs change from 40 ps after the slices' mean register arrival,
# and its hold check adds the 8 ps uncertainty, so every top capture of a slice output must fall
# within 48 ps of that mean. The guard covers the difference between our view-based mean and the
# registers' own.
set slice_output_window 48
set slice_budget_guard 5

# slice port budgets
# Every stage from global placement on reads this after the top's SDC of each mode.
set budget_sdc constraints/salado_mv.budgets.sdc

# detailed route and fill
set bottom_routing_layer M2
set top_routing_layer M7
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
