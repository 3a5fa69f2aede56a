# Picture of the slice ECO: the final layout without wires, fill or taps, with
# the cells that the ECO added highlighted (one name a line in ECO_CELLS)

source $::env(SETTINGS)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(RESULTS)/$::env(STAGE).def

set listing [open $::env(ECO_CELLS)]
set count 0
foreach line [split [read $listing] "\n"] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  select -type Inst -name $line -highlight 0
  incr count
}
close $listing
puts "highlighted $count cells of the ECO"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false

# Offscreen, save_image draws nothing without an area.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1200 $::env(PICTURE)
exit
