source [file join [file dirname [info script]] common.tcl]
read_db $build/1_floorplan.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# snap x up so that the x of every pin on a turned macro's face lands on an M5 track
proc snap_to_track {x offset} {
  set pitch 0.048
  return [expr {ceil(($x - $offset) / $pitch - 1e-6) * $pitch + $offset}]
}

# block pins stay on the top's tracks: x on a multiple of the M3 and M5 pitches, y of the M4 and M6 pitches
proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

if {$macro_plan eq "bank_rows"} {
  # banks in index order from the west: the first half along the north edge, the rest along
  # the south edge, each row flush with the west edge, away from the block's pins, and each
  # pin face towards the central band
  set banks {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $sram"] {
    lappend banks [get_full_name $cell]
  }
  set banks [lsort -dictionary $banks]
  set per_row [expr {[llength $banks] / 2}]
  set master [[$block findInst [lindex $banks 0]] getMaster]
  set across [expr {[$master getHeight] / 1000.0}]
  set deep [expr {[$master getWidth] / 1000.0}]

  set index 0
  foreach bank $banks {
    set column [expr {$index % $per_row}]
    set x [expr {$core_left + $column * ($across + 2 * $macro_halo)}]
    if {$index < $per_row} {
      set orientation R90
      set x [snap_to_track $x 0.024]
      set y [expr {$core_top - $deep}]
      set face [list $x [expr {$y - $macro_halo - $hold_room}] [expr {$x + $across}] [expr {$y - $macro_halo}]]
    } else {
      set orientation R270
      set x [snap_to_track $x 0.0]
      set y $core_bottom
      set face [list $x [expr {$y + $deep + $macro_halo}] [expr {$x + $across}] [expr {$y + $deep + $macro_halo + $hold_room}]]
    }
    place_macro -macro_name $bank -location [list $x $y] -orientation $orientation -exact
    set_macro_halo -macro_name $bank -halo [list $macro_halo $macro_halo]

    # whitespace for hold buffers in front of the pin face; a soft blockage keeps the
    # placer out and lets later legalization use it
    create_blockage -region $face -soft
    incr index
  }

  # no cells in the narrow channels between neighbouring banks
  foreach row [list [lrange $banks 0 [expr {$per_row - 1}]] [lrange $banks $per_row end]] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      set left_box [[$block findInst $left] getBBox]
      set right_box [[$block findInst $right] getBBox]
      create_blockage -region [list [expr {[$left_box xMax] / 1000.0}] [expr {[$left_box yMin] / 1000.0}] \
        [expr {[$right_box xMin] / 1000.0}] [expr {[$right_box yMax] / 1000.0}]]
    }
  }
}

if {$macro_plan eq "partitions"} {
  # front end under the north rows and the core's lanes; slices in name order, the
  # first two north of the others, flush with the west and east edges so that the column
  # takes all the width that they leave, western ones as drawn and eastern ones mirrored so
  # that every slice has its pins on the column
  set front [get_full_name [get_cells -filter "ref_name == rmi_frontend" *]]
  set slices {}
  foreach cell [get_cells -filter "ref_name == rmi_slice" *] {
    lappend slices [get_full_name $cell]
  }
  set slices [lsort -dictionary $slices]
  set front_master [[$block findInst $front] getMaster]
  set slice_master [[$block findInst [lindex $slices 0]] getMaster]
  set front_height [expr {[$front_master getHeight] / 1000.0}]
  set slice_width [expr {[$slice_master getWidth] / 1000.0}]
  set slice_height [expr {[$slice_master getHeight] / 1000.0}]
  set middle [expr {($core_left + $core_right) / 2}]

  set x [on_grid [expr {$middle - [$front_master getWidth] / 2000.0}] 0.144]
  set y [expr {$core_top - $north_strip - $front_height}]
  place_macro -macro_name $front -location [list $x $y] -orientation R0 -exact
  set_macro_halo -macro_name $front -halo [list $macro_halo $macro_halo]

  set north_y [on_grid [expr {$y - $band_height - $slice_height}] 0.192]
  set south_y [on_grid [expr {$north_y - $slice_channel - $slice_height}] 0.192]
  set west_x [on_grid $core_left 0.144]
  set east_x [expr {$core_left + $core_right - $west_x - $slice_width}]
  foreach slice $slices place [list [list $west_x $north_y R0] [list $east_x $north_y MY] \
                                    [list $west_x $south_y R0] [list $east_x $south_y MY]] {
    lassign $place x y orientation
    place_macro -macro_name $slice -location [list $x $y] -orientation $orientation -exact
    set_macro_halo -macro_name $slice -halo [list $macro_halo $macro_halo]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_piece

save_stage 2_macros
