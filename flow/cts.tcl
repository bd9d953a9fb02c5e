source [file join [file dirname [info script]] common.tcl]
read_db $build/8_placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
if {[info exists spare_pitch]} {
  source $flow_dir/spares.tcl
}
file mkdir $build/reports

set db [ord::get_db]
set block [ord::get_db_block]

# clock wires on the upper layers, and estimated as such; the slew aim is met at the slow corner
# with room for the typical corner's limit at sign-off
set_routing_layers -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition -clock_path $clock_slew [all_clocks]

# memories leave the clock net while the tree is built, and are hung on it afterwards
set memory_clocks {}
if {$macro_plan eq "bank_rows"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
      continue
    }
    foreach pin {clk0 clk1} {
      [$inst findITerm $pin] disconnect
    }
    lappend memory_clocks $inst
  }
}

# top: a trunk from the clock pin on the west edge along the band to the head of the column,
# where the tree starts
if {$macro_plan eq "partitions"} {
  set port [$block findBTerm clk]
  set source [$port getNet]
  set loads [$source getITerms]
  set box [$port getBBox]
  set trunk_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set head_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
  set stages [expr {int(ceil(($head_x - [$box xMax]) / 1000.0 / $trunk_spacing))}]
  set net $source
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] clock_trunk_buffer_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {[$box xMax] + ($head_x - [$box xMax]) * $stage / $stages}] $trunk_y
    $buffer setPlacementStatus PLACED
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  detailed_placement
  # the trunk stays where it was put; the tree is built from its last net
  set_dont_touch [get_cells clock_trunk_buffer_*]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set_dont_touch [get_nets clock_trunk_$stage]
  }
}

# the tree builder takes the trunk's buffers as the design's own and starts below them
clock_tree_synthesis -buf_list $clock_buffers

# tree helpers: the buffers of the free-running tree, the registers that drive a net through
# buffers and inverters alone, and the slow corner's clock arrival at an instance's pin
proc tree_buffers {net} {
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::clock_buffers} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

proc launching_registers {net {depth 6}} {
  set found {}
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[launching_registers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc clock_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc mean_arrival {registers} {
  set total 0.0
  foreach inst $registers {
    set total [expr {$total + [clock_arrival $inst CLK]}]
  }
  return [expr {$total / [llength $registers]}]
}

# a buffer of its own for the clock pins of one instance, fed from the free-running tree at the
# stage whose arrival comes nearest the aim: the feed starts at the given net and climbs the
# tree towards its root, short of the trunk, while the pins are late
proc hang_on_tree {inst pins master name start target} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set feed $start
  set tried {}
  while {1} {
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set arrival [clock_arrival $inst [lindex $pins 0]]
    # a level may bar feeds whose wire to the buffer is too slow (memory_feed_slew, ps at the slow
    # corner); the first stage stays a candidate
    set slew [get_property [get_pins [$buffer getName]/A] slew_max]
    if {![info exists ::memory_feed_slew] || $slew <= $::memory_feed_slew || [llength $tried] == 0} {
      lappend tried [list [expr {abs($arrival - $target)}] $feed $arrival]
    }
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::clock_buffers} {
        set driver [$iterm getInst]
      }
    }
    [$buffer findITerm A] disconnect
    if {$arrival <= $target || $driver eq "" || [[[$driver findITerm A] getNet] isDoNotTouch]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] - feed arrival
  [$buffer findITerm A] connect $feed
  puts [format "%s clock %.1f ps, aim %.1f ps" [$inst getName] $arrival $target]
  return $arrival
}

read_timing
estimate_parasitics -placement
set clock_net [[$block findBTerm clk] getNet]

# memories: each is clocked a little ahead of the registers that drive its pins, so that its
# 50 ps hold is met with less padding; the feed starts at the input of the nearest leaf
set index 0
foreach inst $memory_clocks {
  set launch {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && ![string match clk* [[$iterm getMTerm] getName]]} {
      lappend launch {*}[launching_registers [$iterm getNet]]
    }
  }
  set launch [lsort -unique $launch]
  set target [expr {($launch eq "" ? [mean_clock_arrival clk SS] : [mean_arrival $launch]) - $sram_clock_lead}]

  lassign [[$inst findITerm clk0] getAvgXY] - pin_x pin_y
  set nearest ""
  foreach buffer [tree_buffers $clock_net] {
    set sinks 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        incr sinks
      }
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$sinks > 0 && ($nearest eq "" || $distance < $best)} {
      set nearest $buffer
      set best $distance
    }
  }
  hang_on_tree $inst {clk0 clk1} $sram_clock_buffer memory_clock_$index [[$nearest findITerm A] getNet] $target
  incr index
}

# top: the tree builder balances a partition's pin against the earliest register in its view,
# so each partition is fed where the worst hold at its pins is best: as built, or behind a
# buffer of its own, of one of a few sizes, at a stage nearer the root. With the aim "arrival"
# the feed is the one that brings the partition's registers, at their own mean insertion from
# its timing view's run, nearest the mean arrival at the top's registers at the slow corner
proc worst_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the worst slew on the pins of some nets, which must stay under the tree's aim: a feed far up
# the tree is a long wire to the partition's pin
proc feed_score {inst} {
  if {![info exists ::partition_feed_aim] || $::partition_feed_aim eq "hold"} {
    return [worst_hold $inst]
  }
  set master [[$inst getMaster] getName]
  set channel [open $::blocks/$master/${master}_SS.insertion]
  set insertion [string trim [read $channel]]
  close $channel
  set arrival [expr {[clock_arrival $inst clk] + $insertion}]
  return [expr {-abs($arrival - [mean_clock_arrival clk SS])}]
}

proc worst_slew {nets} {
  set worst 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# candidates are judged on global routes, since placement estimates read the top's deeper
# tree about 15 ps slower against the partitions than the routed layout does
if {$macro_plan eq "partitions"} {
  global_route -allow_congestion
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm clk]
    set start [$pin getNet]
    estimate_parasitics -global_routing
    set tried [list [list [feed_score $inst] "" "" [worst_slew [list $start]]]]
    global_route -start_incremental
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $partition_clock_buffers 0]] [$inst getName]_clock_buffer]
    set net [odb::dbNet_create $block [$inst getName]_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] - x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    detailed_placement
    global_route -end_incremental
    set feed $start
    while {$feed ne ""} {
      foreach master $partition_clock_buffers {
        global_route -start_incremental
        [$buffer findITerm A] connect $feed
        $buffer swapMaster [$db findMaster $master]
        global_route -end_incremental
        estimate_parasitics -global_routing
        lappend tried [list [feed_score $inst] $feed $master [worst_slew [list $feed $net]]]
        global_route -start_incremental
        [$buffer findITerm A] disconnect
        global_route -end_incremental
      }
      set next ""
      foreach iterm [$feed getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in $clock_buffers
            && ![[[$driver findITerm A] getNet] isDoNotTouch]} {
          set next [[$driver findITerm A] getNet]
        }
      }
      set feed $next
    }
    set allowed {}
    foreach candidate $tried {
      if {[lindex $candidate 3] <= $partition_feed_slew || [lindex $candidate 1] eq ""} {
        lappend allowed $candidate
      }
    }
    lassign [lindex [lsort -real -decreasing -index 0 $allowed] 0] score feed master slew
    if {$feed eq ""} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $pin connect $start
    } else {
      $buffer swapMaster [$db findMaster $master]
      [$buffer findITerm A] connect $feed
    }
    estimate_parasitics -placement
    puts [format "%s: score %.1f ps (%s), clock slew %.1f ps, %s" [$inst getName] $score \
      [expr {[info exists partition_feed_aim] ? $partition_feed_aim : "hold"}] $slew \
      [expr {$feed eq "" ? "fed as built" : "fed behind its own buffer"}]]
    incr index
  }
}

if {$index > 0} {
  detailed_placement
}

# spare flip-flops, kept off the clock while the tree was built: each joins the free-running leaf
# whose register pin lies nearest its own. Beyond spare_clock_reach (um) it is fed through a chain of
# buffers that starts at that pin, so that the leaf takes no long wire, with the buffers
# spare_clock_span (um) apart at most. It takes the shortest L-shaped way that crosses no more than
# that span over the partitions, which have no rows for it, and a buffer that would fall on one
# stands back at its edge
proc over_blocks {x0 y0 x1 y1} {
  set length 0
  foreach box $::block_boxes {
    lassign $box left bottom right top
    set dx [expr {min(max($x0, $x1), $right) - max(min($x0, $x1), $left)}]
    set dy [expr {min(max($y0, $y1), $top) - max(min($y0, $y1), $bottom)}]
    if {$dx >= 0 && $dy >= 0} {
      incr length [expr {max($dx, $dy)}]
    }
  }
  return $length
}

proc on_block {x y} {
  foreach box $::block_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# the point at a given length along the way from a pin through a corner to the flip-flop
proc along_way {way length} {
  lassign $way x0 y0 x1 y1 x2 y2
  set first [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length <= $first} {
    set share [expr {$first == 0 ? 0.0 : double($length) / $first}]
    return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
  }
  set second [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set share [expr {double($length - $first) / $second}]
  return [list [expr {round($x1 + ($x2 - $x1) * $share)}] [expr {round($y1 + ($y2 - $y1) * $share)}]]
}

if {[info exists spare_clock_reach]} {
  set units [$block getDbUnitsPerMicron]
  set block_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set leaf_pins {}
  foreach buffer [tree_buffers $clock_net] {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaf_pins $iterm
      }
    }
  }

  set chained 0
  set chain_buffers 0
  foreach flop $spare_flops {
    set clock_pin [$flop findITerm CLK]
    lassign [$clock_pin getAvgXY] - x y
    set best {}
    foreach iterm $leaf_pins {
      lassign [$iterm getAvgXY] - pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      foreach way [list [list $pin_x $pin_y $pin_x $y $x $y] [list $pin_x $pin_y $x $pin_y $x $y]] {
        lassign $way - - corner_x corner_y
        set over [expr {[over_blocks $pin_x $pin_y $corner_x $corner_y] + [over_blocks $corner_x $corner_y $x $y]}]
        set cost [list [expr {max(0, $over - $spare_clock_span * $units)}] $distance $over]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0]
            || ([lindex $cost 0] == [lindex $best 0 0] && $distance < [lindex $best 0 1])} {
          set best [list $cost [$iterm getNet] $way]
        }
      }
    }
    lassign $best cost net way
    lassign $cost - distance over
    if {$distance > $spare_clock_reach * $units} {
      set count [expr {int(ceil(double($distance) / ($spare_clock_span * $units)))}]
      for {set step 0} {$step < $count} {incr step} {
        set length [expr {$distance * $step / $count}]
        lassign [along_way $way $length] buffer_x buffer_y
        while {$length > 0 && [on_block $buffer_x $buffer_y]} {
          set length [expr {max(0, $length - $units)}]
          lassign [along_way $way $length] buffer_x buffer_y
        }
        set buffer [odb::dbInst_create $block [$db findMaster $spare_clock_buffer] clock_spare_${chain_buffers}_buffer]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clock_spare_$chain_buffers]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        incr chain_buffers
      }
      puts [format "%s: %.1f um from the nearest leaf, %.1f um of it over partitions, %d buffers" [$flop getName] \
        [expr {double($distance) / $units}] [expr {double($over) / $units}] $count]
      incr chained
    }
    $clock_pin connect $net
  }
  puts [format "spare flip-flops: %d on leaves of the tree, %d behind %d buffers of their own" \
    [expr {[llength $spare_flops] - $chained}] $chained $chain_buffers]
  if {$chain_buffers > 0} {
    detailed_placement
  }
}

# partitions: the tree is lengthened at its root to the insertion that the top plans for
estimate_parasitics -placement
if {$clock_target ne ""} {
  set mean [mean_clock_arrival clk SS]
  set step 20.0
  set pads 0
  while {$mean + $step / 2 < $clock_target} {
    if {$pads == $clock_pad_limit} {
      error [format "tree at %.1f ps after %d pad buffers, short of the %.1f ps target" $mean $pads $clock_target]
    }
    insert_buffer -net [get_full_name [get_nets -of_objects [get_ports clk]]] -buffer_cell $clock_pad_buffer \
      -buffer_name clock_pad_buffer -net_name clock_pad
    estimate_parasitics -placement
    set before $mean
    set mean [mean_clock_arrival clk SS]
    set step [expr {$mean - $before}]
    incr pads
  }
  puts [format "clock insertion %.1f ps at SS with %d pad buffers (target %.1f ps)" $mean $pads $clock_target]
  detailed_placement
  estimate_parasitics -placement
}

# repairs with the tree in place, at both corners
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_hold
repair_test_controls
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
report_clock_latency -digits 1 > $build/reports/cts_clock.rpt
report_clock_skew -digits 1 >> $build/reports/cts_clock.rpt
report_clock_skew -hold -digits 1 >> $build/reports/cts_clock.rpt
foreach scene $corners {
  puts [format "mean clock arrival at %s: %.1f ps" $scene [mean_clock_arrival clk $scene]]
}
foreach scene $corners {
  report_checks -path_delay max -scenes $scene -group_path_count $report_paths -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $build/reports/cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count $report_paths -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $build/reports/cts_hold_$scene.rpt
}
report_worst_slack -max > $build/reports/cts_summary.rpt
report_worst_slack -min >> $build/reports/cts_summary.rpt
report_tns >> $build/reports/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/cts_summary.rpt
report_design_area >> $build/reports/cts_summary.rpt
report_cell_usage >> $build/reports/cts_summary.rpt

save_stage 9_cts
