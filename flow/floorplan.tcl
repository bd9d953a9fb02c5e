source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# settings of the layout tool's own, kept in the database for every later stage
if {[info commands layout_tool_settings] ne ""} {
  layout_tool_settings
}

set db [ord::get_db]
set block [ord::get_db_block]

# the revision cells of ID stay as synthesized, both cells of each pair, so that a metal change
# can turn any bit; repair would otherwise share or drop the tie cells
foreach inst [$block getInsts] {
  if {[string match *.u_cell.tie_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# cell area after the scan swap
set cell_area 0.0
set scan_growth 0.0
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    lappend macro_insts $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
      && ![regexp $scan_exclude [$inst getName]]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
puts [format "cells %.1f um2, scan growth %.1f um2" $cell_area $scan_growth]

set site_width 0.054
set row_height 0.270
if {$macro_plan eq "partitions"} {
  # top: the front-end strip across the north under a few rows, the band below it, and the slices two by
  # two on either side of the column, widened to the planned aspect ratio
  set front_width [expr {[[$db findMaster rmi_frontend] getWidth] / 1000.0}]
  set front_height [expr {[[$db findMaster rmi_frontend] getHeight] / 1000.0}]
  set slice_width [expr {[[$db findMaster rmi_slice] getWidth] / 1000.0}]
  set slice_height [expr {[[$db findMaster rmi_slice] getHeight] / 1000.0}]
  set core_height [expr {$north_strip + $front_height + $band_height + 2 * $slice_height + $slice_channel + $south_margin}]
  set core_width [expr {max($front_width, 2 * $slice_width + $column_width)}]
  set core_width [expr {max($core_width, $top_aspect * ($core_height + 2 * $core_margin) - 2 * $core_margin)}]
} else {
  # partitions: cells after the scan swap, with room for repair and the clock tree, at the
  # utilization target over the core less the macros and their halos
  set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $growth_allowance)}]
  set blocked_area 0.0
  if {$macro_plan eq "bank_rows"} {
    set master [[lindex $macro_insts 0] getMaster]
    set macro_across [expr {[$master getHeight] / 1000.0}]
    set macro_deep [expr {[$master getWidth] / 1000.0}]
    set per_row [expr {[llength $macro_insts] / 2}]
    set row_length [expr {$per_row * $macro_across + (2 * $per_row - 1) * $macro_halo}]
    set blocked_area [expr {2 * $row_length * ($macro_deep + $macro_halo)}]
  }
  set core_area [expr {$blocked_area + $placed_area / $utilization}]
  if {[info exists strip_for_top]} {
    # the strip spans the top, whose height is the strip's over the band, two slices, the
    # channel and the margins: top width = aspect x top height, solved for the strip's width
    set slice_def [open [file dirname $build]/rmi_slice/1_floorplan.def]
    regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} [read $slice_def] -> - slice_height
    close $slice_def
    set rest [expr {$band_height + 2 * $slice_height / 1000.0 + $slice_channel + $south_margin + 4 * $core_margin}]
    set linear [expr {4 * $core_margin - $top_aspect * $rest}]
    set core_width [expr {(-$linear + sqrt($linear * $linear + 4 * $top_aspect * $core_area)) / 2}]
  } else {
    set core_width [expr {sqrt($core_area / $aspect_ratio)}]
  }
  set core_height [expr {$core_area / $core_width}]
}
# a later stepping may keep an earlier one's core (um), which the top's outline and channels fix
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {2 * int(ceil($core_height / $row_height / 2))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

save_stage 1_floorplan
