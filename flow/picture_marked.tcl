# the viewer waits for input after an error instead of exiting, and its exit status is always 0, so
# every error ends the run here and the picture is written last
if {[catch {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # highlight group of each mark: 1 yellow, 3 magenta
  set groups {spare 3 revision 1 changed 1 used 3}
  set colors {spare magenta revision yellow changed yellow used magenta}

  # marks
  set channel [open $::env(PICTURE_MARKS)]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {[lindex $lines 0] ne "mark\tkind\tname\tmaster\tblock\tx_um\ty_um\tring"} {
    error "$::env(PICTURE_MARKS) has no header line"
  }
  set counts [dict create]
  set rings [dict create]
  set ring_colors [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 8} {
      error "$::env(PICTURE_MARKS):$number: [llength $fields] fields, not 8"
    }
    lassign $fields mark kind name master parent x y ring
    if {![dict exists $groups $mark]} {
      error "$::env(PICTURE_MARKS):$number: unknown mark $mark"
    }
    set group [dict get $groups $mark]
    switch $kind {
      inst {
        if {[$block findInst $name] eq "NULL"} {
          error "no cell $name in [$block getName]"
        }
        gui::highlight_inst $name $group
      }
      net {
        if {[$block findNet $name] eq "NULL"} {
          error "no net $name in [$block getName]"
        }
        gui::highlight_net $name $group
      }
      cell {
        # a partition's cell, drawn as a cell of its master at the place that the block's own
        # place and orientation give it; the database is never written
        set outer [$block findInst $parent]
        set cell_master [[ord::get_db] findMaster $master]
        if {$outer eq "NULL" || $cell_master eq "NULL"} {
          error "$::env(PICTURE_MARKS):$number: no block $parent or no master $master"
        }
        lassign [$outer getLocation] outer_x outer_y
        set outer_width [[$outer getMaster] getWidth]
        set outer_height [[$outer getMaster] getHeight]
        set width [$cell_master getWidth]
        set height [$cell_master getHeight]
        set local_x [expr {round($x * $units)}]
        set local_y [expr {round($y * $units)}]
        switch [$outer getOrient] {
          R0 { set place [list [expr {$outer_x + $local_x}] [expr {$outer_y + $local_y}]] }
          MY { set place [list [expr {$outer_x + $outer_width - $local_x - $width}] [expr {$outer_y + $local_y}]] }
          MX { set place [list [expr {$outer_x + $local_x}] [expr {$outer_y + $outer_height - $local_y - $height}]] }
          R180 {
            set place [list [expr {$outer_x + $outer_width - $local_x - $width}] \
              [expr {$outer_y + $outer_height - $local_y - $height}]]
          }
          default { error "block $parent is turned [$outer getOrient]" }
        }
        set inst [odb::dbInst_create $block $cell_master $parent/$name]
        if {$inst eq "NULL"} {
          error "cannot draw $parent/$name"
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus FIRM
        gui::highlight_inst $parent/$name $group
      }
      label {
        gui::add_label $x $y $name "left center" [dict get $colors $mark] $::env(PICTURE_LABEL_SIZE)
      }
      default {
        error "$::env(PICTURE_MARKS):$number: unknown kind $kind"
      }
    }
    dict incr counts "$mark $kind"
    if {$ring ne "-"} {
      if {$kind ne "inst"} {
        error "$::env(PICTURE_MARKS):$number: a ring holds cells of the layout only"
      }
      dict set ring_colors $ring [dict get $colors $mark]
      dict lappend rings $ring [[$block findInst $name] getBBox]
    }
  }
  dict for {key count} $counts {
    puts "marked: $key $count"
  }

  # the rest of the layout dimmed under the marks, or its wires hidden where they cover them
  set options [list {Nets/Power false} {Nets/Ground false} {Misc/Instances/Pins false} \
    {Misc/Instances/Names false} {Tracks/Pref false} [list "Tracks/Non Pref" false] \
    [list "Instances/Physical/Fill cell" false] [list "Misc/Scale bar" false]]
  if {$::env(PICTURE_WIRES) eq "hidden"} {
    lappend options {Nets/Signal false} {Nets/Clock false}
  } elseif {$::env(PICTURE_WIRES) eq "dimmed"} {
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] in {ROUTING CUT}} {
        gui::set_display_controls "Layers/[$layer getName]" color $::env(PICTURE_DIM_COLOR)
      }
    }
  } else {
    error "PICTURE_WIRES is $::env(PICTURE_WIRES), not hidden or dimmed"
  }

  # the viewer's default area is its window's, so the die is given
  set die [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]

  # rings around groups of marked cells, in the picture's pixels for the step that scales it down,
  # since those cells are too small to see there
  set scale [expr {double($::env(PICTURE_WIDTH)) / ([$die xMax] - [$die xMin])}]
  set margin [expr {$::env(PICTURE_RING_MARGIN) * $units}]
  set channel [open $::env(PICTURE_DRAW) w]
  dict for {ring boxes} $rings {
    set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin - [$die xMin]}]
    set y_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
    set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin - [$die xMin]}]
    set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
    puts $channel [format "stroke %s rectangle %d,%d %d,%d" [dict get $ring_colors $ring] \
      [expr {round($x_min * $scale)}] [expr {round(([$die yMax] - $y_max) * $scale)}] \
      [expr {round($x_max * $scale)}] [expr {round(([$die yMax] - $y_min) * $scale)}]]
  }
  close $channel
  puts "rings: [dict size $rings]"

  file delete $::env(PICTURE_PNG)
  set arguments [list -area $area -width $::env(PICTURE_WIDTH)]
  foreach option $options {
    lappend arguments -display_option $option
  }
  save_image {*}$arguments $::env(PICTURE_PNG)
  if {![file exists $::env(PICTURE_PNG)]} {
    error "no picture written to $::env(PICTURE_PNG)"
  }
} message]} {
  puts "picture_marked: $message"
  exit 1
}
exit
