# Release 2.1 patch of the slice: MAX_ITEMS at 0 turns the walk limit off
#
# In the RTL the flag walk_limit_q now loads 0 where it loaded
# item_limit == 0 at a walk's start. The old next state stays as it is and is
# masked in that one cycle: d = d_old & !start, with
# start = beat_valid & beat_walker[w] & load_last & !load_fault.

# start terms shared by both walkers
set fault [spare_gate fault NAND2x1_ASAP7_75t_L \
  [list [register_complement {u_ports.load_fault[0]}] [register_complement {u_ports.load_fault[1]}]]]
set clean_last [spare_gate clean_last NOR2x1_ASAP7_75t_L [list [register_complement u_ports.load_last] $fault]]

# walk limit flag of each walker
foreach walker {0 1} {
  set register "g_walker\[$walker\].u_walker.u_engine.walk_limit_q"
  set flop [register_inst $register]
  set beat [spare_gate walker${walker}_beat NOR2x1_ASAP7_75t_L \
    [list [register_complement u_ports.beat_valid_q] [register_complement "u_ports.beat_walker_q\[$walker\]"]]]

  # The walker's gated clock reaches the flag about 33 ps after the port
  # registers' clock at FF, which left 7 ps of hold through two gates, so
  # the beat term goes through a spare buffer.
  set beat [spare_gate walker${walker}_beat_hold BUFx2_ASAP7_75t_L [list $beat] [list $flop]]
  set old [cut_data $register]
  set old_low [spare_gate walker${walker}_old INVx1_ASAP7_75t_L [list $old] [list $flop]]
  set limit [spare_gate walker${walker}_limit AOI21x1_ASAP7_75t_L [list $beat $clean_last $old_low] [list $flop]]
  connect_data $register $limit
}
