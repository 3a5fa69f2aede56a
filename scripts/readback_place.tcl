# Two copies of salado_mv placed from the hand-off abstract, with its pins checked

source scripts/readback_common.tcl

# views
# The typical Liberty view links the chip here, so that every corner's view is read by one session.
set lef $handoff/salado_mv.lef
set liberty $handoff/salado_mv_tt.lib
need_view $lef
need_view $liberty
read_clean "technology and cell LEFs" {} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
}
read_clean salado_mv.lef {} {
  read_lef $lef
}
read_clean salado_mv_tt.lib $liberty_waivers {
  read_liberty $liberty
}
read_clean "chip netlist" {} {
  read_verilog $work/chip.v
  link_design readback_chip
}
record_liberty salado_mv_tt

set db [ord::get_db]
set master [$db findMaster salado_mv]
if {$master eq "NULL"} {
  verdict FAIL "salado_mv.lef has no macro salado_mv"
  finish
}
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
record SIZE $width $height

# abstract pins
# Each pin is listed with its edge in the block's own frame and the layers of its shapes.
foreach mterm [$master getMTerms] {
  set layers {}
  set boxes 0
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr boxes
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        lappend edges west
      } elseif {[$box xMax] == [$master getWidth]} {
        lappend edges east
      } elseif {[$box yMax] == [$master getHeight]} {
        lappend edges north
      } elseif {[$box yMin] == 0} {
        lappend edges south
      } else {
        lappend edges inside
      }
    }
  }
  set direction [string tolower [$mterm getIoType]]
  set use [string tolower [$mterm getSigType]]
  record LEFPIN [$mterm getName] $direction $use $boxes [join [lsort -unique $layers] ,] [join [lsort -unique $edges] ,]
}

# chip floorplan
# The copies stand side by side with the lower-left corner of each on the block's own grid, as the integration
# notes give it under "Placement and orientation", and u_port1 is mirrored so that both west edges keep their
# north-to-south order. They are placed exactly, because place_macro would otherwise snap a copy onto the
# tracks and hide an offset.
set grid_x 0.432
set grid_y 2.16
set margin 10.8
set gap 21.6
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
set x_second [snap_up [expr {$margin + $width + $gap}] $grid_x]
set die_width [snap_up [expr {$x_second + $width + $margin}] $grid_x]
set die_height [snap_up [expr {2 * $margin + $height}] $grid_y]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set places [list u_port0 $margin R0 u_port1 $x_second MY]
foreach {name x orient} $places {
  if {[catch {place_macro -macro_name $name -location [list $x $margin] -orientation $orient -exact} message]} {
    verdict FAIL "$name could not be placed at ($x, $margin) in $orient: $message"
    finish
  }
  set instance [$block findInst $name]
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  record PLACED $name $orient [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

utl::teeStringBegin
set placement_status [catch {check_placement -verbose} placement_message]
set placement_text [utl::teeStringEnd]
if {$placement_status != 0 || [regexp {\[(WARNING|ERROR)[^\n]*} $placement_text problem]} {
  verdict FAIL "check_placement on the chip floorplan: [expr {$placement_status ? $placement_message : $problem}]"
} else {
  verdict PASS [format "check_placement clean with u_port0 (R0) and u_port1 (MY) on a %.3f x %.3f um die" \
    $die_width $die_height]
}

# pins on the chip's tracks
# A west pin must sit on an M4 track and a north pin on an M5 track of the chip in both copies.
proc track_set {layer axis} {
  set grid [$::block findTrackGrid [[$::db getTech] findLayer $layer]]
  set found [dict create]
  foreach position [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
    dict set found $position 1
  }
  return $found
}
set tracks(M4) [track_set M4 y]
set tracks(M5) [track_set M5 x]
foreach {name x orient} $places {
  set instance [$block findInst $name]
  set checked 0
  set off {}
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M4 M5}} {
          continue
        }
        set shape [odb::Rect]
        $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [$instance getTransform] apply $shape
        incr checked
        if {$layer eq "M4"} {
          set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
        } else {
          set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
        if {![dict exists $tracks($layer) $center]} {
          lappend off "[$mterm getName] ($layer at [microns $center])"
        }
      }
    }
  }
  record TRACKS $name $orient $checked [llength $off]
  if {[llength $off] > 0} {
    verdict FAIL "$name ($orient): [llength $off] of $checked pin shapes are off the chip's tracks,\
      such as [lrange $off 0 2]"
  }
}

finish
