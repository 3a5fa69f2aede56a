# verifier_slice layout settings

set design verifier_slice
set macro_masters {fakeram_256x128 fakeram_32x46}

# floorplan
# Every figure below sits on a common grid: x on 0.108 um (site 0.054, M1/M3
# pitch 0.036) and y on 2.16 um (row 0.27, M4 pitch 0.048). The width is also a
# multiple of the top's 0.432 um grid.
set die_width 142.56
set die_height 118.8
set core_margin 1.08
# The core of 140.40 x 116.64 um (16,376 um2) holds 5,754 um2 of macros, and at
# 53% 2,925 um2 of synthesized cells, taps and spare cells. Release 2.0 is
# 2.16 um wider than 1.1 for the MAX_ITEMS logic and the spare groups.
set target_utilization 53.0
set utilization_tolerance 3.0

# macros
set pair_channel 20.0
set pair_gap 0.216
set stack_pin_keepout 3.24
set macro_row_y 17.28
set macro_halo_x 1.08
set macro_halo_y 0.54

# density caps while the cells spread
set band_max_density 60
set east_max_density 30

# pins
set pin_layer M4
set pin_pitch 0.192
set pin_group_gap 1.92
set pin_length 0.24
set pin_groups {
  beat    {beat_valid beat_walker beat_first beat_last beat_fault beat_tag beat_length
           beat_root_type beat_max_depth beat_max_tables beat_max_items beat_data}
  schema  {sch_req_valid sch_req_row sch_hold sch_rsp_type_valid sch_rsp_data}
  verdict {vrd_valid vrd_walker vrd_data}
  test    {clk rst_n scan_en test_mode scan_in scan_out}
}

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set bottom_routing_layer M2
set top_routing_layer M5

# taps
set tap_master TAPCELL_ASAP7_75t_L
# Every site stays within tap_reach of a tap in its own row, 5 um inside the
# kit's 30 um rule.
set tap_distance 20
set tap_reach 25

# spare cells
# One group a tile of spare_pitch, fixed right after the taps. Each member
# lists its name, cell and the tie cell that holds its inputs.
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
set strap_layer M5
set strap_width 0.12
set strap_pitch 5.4

# scan
set scan_chain_groups {clk {0 1 2 3 4 5 6 7}}
set scan_pin_edge east
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {}
set scan_leaf_size 24
set scan_buffer BUFx4_ASAP7_75t_L
# The scan ports' buffers and the enable leaves are BUFx4. Repairs leave a
# port's buffer alone, and with a BUFx2 the path from a chain's last flop to
# its scan_out missed the 20% of the period that the slice keeps for it by
# 2.7 ps at SS.
set scan_leaf_buffer BUFx4_ASAP7_75t_L

# placement
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.60
set place_pad 1

# clock tree (ps)
set sram_clock_pin clk
# Each SRAM's gate drives the macro's clock pin (25 fF) alone. The wrapper's
# ICGx1 took 135 ps there with a 309 ps slew at SS, which put the macros
# 115 ps after the flops around them, so the flow sizes the gate up.
set sram_gate_master ICGx5_ASAP7_75t_L
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 30
set cts_cluster_size 32
set cts_gated_cluster_size 64
set cts_gated_buffer_distance 60
set cts_gated_max_slew 80
set cts_max_slew 60
set clock_insertion_budget 280
# distance of the walkers' clock gates from the clock pin (um)
set clock_gate_offset 5.0
# Pads even out the tree, slowest cell first. A branch more than the threshold
# before its latest sibling is padded, and a pad may take it up to the
# tolerance past that sibling.
set clock_pad_masters {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_pad_threshold 4.0
set clock_pad_tolerance 2.0
# A sink more than clock_leaf_reach (ps) after the median of its leaf moves to
# a nearer leaf. A buffer that drives a single clock cell within
# clock_bypass_reach (um) is a repeater. A buffer on the way to the latest
# sink may hang from an earlier tree net within clock_rehang_reach (um).
set clock_leaf_reach 8.0
set clock_bypass_reach 25.0
set clock_rehang_reach 40.0
# free sites on each side of a clock tree cell
set clock_cell_padding 4

# repair behind the tree (ps)
# Hold is repaired 12 ps past zero at every corner before routing, because
# routing took 7 ps of a 10 ps margin at FF. On the extracted route 10 ps is
# kept, since flat timing of a block inside the top has read hold 4 to 6 ps
# worse than the block alone. With 20 ps before routing, as in release 1.0.1,
# the narrower core of release 1.1 padded scan_out[7] with four hold buffers
# (115 ps at SS) and missed its setup by 7.5 ps while 15 ps of hold was left.
set setup_margin 0
set hold_margin 12
set route_hold_margin 10
# Hold repair keeps this much setup slack in hand. A scan output in mission
# mode has 20% of the period inside the slice and must hold 40 ps past the
# mean edge, so its window is narrow. On run S14 the repair on the extracted
# route padded scan_out[7] to +11 ps of hold and left its setup at -4.1 ps.
set hold_setup_reserve 10
# Slew and load are repaired this many percent inside their limits, because
# the routed wires come out longer than the global routes.
set slew_margin 20
set cap_margin 10

# fill
# Gaps next to SLVT cells need SLVT fillers, so both flavours are listed.
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
