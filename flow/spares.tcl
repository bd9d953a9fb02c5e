if {![info exists spare_cells]} {
  error "spare_pitch is set without spare_cells"
}
file mkdir $build/reports
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# rows by their lower edge
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_base [tcl::mathfunc::min {*}[dict keys $row_pieces]]

# revision ID cells, placed again below
set revision_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_apb_regs\.g_revision\\?\[(\d+)\\?\]\.u_cell\.tie_(high|low)$} [$inst getName] - bit side]} {
    dict set revision_cells $bit $side $inst
  }
}
set revision_insts [concat {*}[lmap pair [dict values $revision_cells] {dict values $pair}]]

# taken sites by row: cells, blocks with their halos, and blockages of either kind
set taken {}
proc take {x0 y0 x1 y1} {
  set first [expr {int(floor(double($y0 - $::row_base) / $::row_height))}]
  set last [expr {int(ceil(double($y1 - $::row_base) / $::row_height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$::row_base + $index * $::row_height}]
    if {[dict exists $::row_pieces $y]} {
      dict lappend ::taken $y [list $x0 $x1]
    }
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced] || $inst in $revision_insts} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# free runs of sites in the rows whose lower edge lies in a window, as {y x0 x1 orient site}
proc free_runs {x0 y0 x1 y1} {
  set runs {}
  dict for {y pieces} $::row_pieces {
    if {$y < $y0 || $y >= $y1} {
      continue
    }
    set used {}
    if {[dict exists $::taken $y]} {
      foreach span [dict get $::taken $y] {
        if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
          lappend used $span
        }
      }
    }
    set used [lsort -integer -index 0 $used]
    foreach piece $pieces {
      lassign $piece start end orient site
      set cursor [expr {max($start, $x0)}]
      set limit [expr {min($end, $x1)}]
      set gaps {}
      foreach span $used {
        lassign $span from to
        if {$to <= $cursor} {
          continue
        }
        if {$from >= $limit} {
          break
        }
        if {$from > $cursor} {
          lappend gaps [list $cursor $from]
        }
        set cursor [expr {max($cursor, $to)}]
      }
      if {$cursor < $limit} {
        lappend gaps [list $cursor $limit]
      }
      foreach gap $gaps {
        lassign $gap from to
        set from [expr {$start + int(ceil(double($from - $start) / $site)) * $site}]
        set to [expr {$start + int(floor(double($to - $start) / $site)) * $site}]
        if {$to > $from} {
          lappend runs [list $y $from $to $orient $site]
        }
      }
    }
  }
  return $runs
}

# the site in [low, high] of a run nearest a wanted x
proc nearest_site {run low high x} {
  lassign $run - from - - site
  set x [expr {min(max($x, $low), $high)}]
  set x [expr {$from + int(round(double($x - $from) / $site)) * $site}]
  return [expr {min(max($x, $low), $high)}]
}

# cells as near a point as the runs allow, the widest first: {x y orient} for each master in the
# order given, or nothing when one finds no room
proc settle {masters runs x y} {
  set widths {}
  foreach master $masters {
    lappend widths [$master getWidth]
  }
  set items {}
  foreach width $widths {
    lappend items [list [llength $items] $width]
  }
  set order [lsort -integer -decreasing -index 1 $items]
  set places [lrepeat [llength $masters] {}]
  foreach item $order {
    lassign $item index width
    set best {}
    set run_index 0
    foreach run $runs {
      lassign $run row_y from to orient
      if {$to - $from >= $width} {
        set cell_x [nearest_site $run $from [expr {$to - $width}] [expr {$x - $width / 2}]]
        set cost [expr {abs($cell_x + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $run_index $cell_x]
        }
      }
      incr run_index
    }
    if {$best eq ""} {
      return {}
    }
    lassign $best - run_index cell_x
    lassign [lindex $runs $run_index] row_y from to orient site
    lset places $index [list $cell_x $row_y $orient]
    set pieces {}
    if {$cell_x > $from} {
      lappend pieces [list $row_y $from $cell_x $orient $site]
    }
    if {$cell_x + $width < $to} {
      lappend pieces [list $row_y [expr {$cell_x + $width}] $to $orient $site]
    }
    set runs [lreplace $runs $run_index $run_index {*}$pieces]
  }
  return $places
}

proc put {inst place} {
  lassign $place x y orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# revision ID: each bit's pair side by side in one row, where the driving cell was placed, so
# that a change of metal alone can move the bit to the other cell
set report_pairs {}
foreach bit [lsort -integer [dict keys $revision_cells]] {
  if {![dict exists $revision_cells $bit high] || ![dict exists $revision_cells $bit low]} {
    error "revision bit $bit lacks one of its two tie cells"
  }
  set driving {}
  set open {}
  foreach side {high low} {
    set inst [dict get $revision_cells $bit $side]
    set net [[output_of $inst] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend driving $inst
    } else {
      lappend open $inst
    }
  }
  if {[llength $driving] != 1} {
    error "revision bit $bit has [llength $driving] driving tie cells, not one"
  }
  set driver [lindex $driving 0]
  set other [lindex $open 0]
  lassign [$driver getLocation] x y
  set driver_width [[$driver getMaster] getWidth]
  set other_width [[$other getMaster] getWidth]
  set best {}
  for {set reach [expr {2 * $units}]} {$best eq ""} {set reach [expr {2 * $reach}]} {
    if {$reach > 1000 * $units} {
      error "no room for the pair of revision bit $bit"
    }
    foreach run [free_runs [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] {
      lassign $run row_y from to
      if {$to - $from < $driver_width + $other_width} {
        continue
      }
      # the driving cell on the left of the other, or on its right
      foreach {low high offset} [list $from [expr {$to - $driver_width - $other_width}] $driver_width \
                                   [expr {$from + $other_width}] [expr {$to - $driver_width}] -$other_width] {
        set cell_x [nearest_site $run $low $high $x]
        set cost [expr {abs($cell_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $cell_x $row_y [lindex $run 3] [expr {$cell_x + $offset}]]
        }
      }
    }
  }
  lassign $best cost cell_x row_y orient other_x
  put $driver [list $cell_x $row_y $orient]
  put $other [list $other_x $row_y $orient]
  set_dont_touch [get_cells [list [$driver getName] [$other getName]]]
  lappend report_pairs [format "bit %d: %s drives, pair at (%.3f, %.3f) um, %.3f um from where it was placed" \
    $bit [expr {[string match *tie_high [$driver getName]] ? "tie_high" : "tie_low"}] \
    [expr {double(min($cell_x, $other_x)) / $units}] [expr {double($row_y) / $units}] [expr {double($cost) / $units}]]
}

# cluster contents. Gate inputs go to the level that leaks least in the kit's typical Liberty
# (NAND2x1 leaks 378 pW with both inputs low and 975 pW high, NOR2x1 287 pW high and 1,042 pW
# low), and a flip-flop's D, SI and SE go low
set inputs_high {nor2 nor3 inv aoi22 oai22 ao22 xor2 xnor2}
set tie_masters {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}
set masters {}
set names {}
set kind_count {}
foreach {name count} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name is not in the libraries"
  }
  if {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {^([A-Z]+[0-9]*)x} $name - kind]} {
    set kind [string tolower $kind]
  } else {
    error "no kind for spare master $name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend masters $master
    set number [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
    lappend names ${kind}_$number
    dict set kind_count $kind [expr {$number + 1}]
  }
}
foreach name $tie_masters suffix {tie_low tie_high} {
  lappend masters [$db findMaster $name]
  lappend names $suffix
}
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "no clock net for the spare flip-flops"
}
set clock_net [$clock_port getNet]

# a level may keep the flip-flops off the clock until the tree is built (spare_clock_reach), so
# that the tree is balanced for the real sinks alone
set spare_flops {}

# grid points at the centres of equal tiles of the core, no larger than the pitch asked. A point's
# cluster stays within its tile, as near the point as the free sites allow, and the point is
# dropped where the tile has no room
lassign $spare_pitch pitch_x pitch_y
set core [$block getCoreArea]
set columns [expr {max(1, int(ceil(double([$core dx]) / $units / $pitch_x - 1e-6)))}]
set lines [expr {max(1, int(ceil(double([$core dy]) / $units / $pitch_y - 1e-6)))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
set cluster 0
set dropped {}
set report_clusters {}
set untouched {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + int(round($column * $step_x))}]
    set x1 [expr {[$core xMin] + int(round(($column + 1) * $step_x))}]
    set y0 [expr {[$core yMin] + int(round($line * $step_y))}]
    set y1 [expr {[$core yMin] + int(round(($line + 1) * $step_y))}]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set places [settle $masters [free_runs $x0 $y0 $x1 $y1] $x $y]
    if {$places eq ""} {
      lappend dropped [format "(%.2f, %.2f)" [expr {double($x) / $units}] [expr {double($y) / $units}]]
      continue
    }

    set low [odb::dbNet_create $block spare_${cluster}_low]
    set high [odb::dbNet_create $block spare_${cluster}_high]
    set insts {}
    foreach master $masters name $names place $places {
      set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
      put $inst $place
      lappend insts $inst
    }
    [output_of [lindex $insts end-1]] connect $low
    [output_of [lindex $insts end]] connect $high
    set spread 0.0
    foreach inst $insts name $names {
      set box [$inst getBBox]
      set spread [expr {max($spread, abs([$box xCenter] - $x) + abs([$box yCenter] - $y))}]
      if {[string match tie_* $name]} {
        lappend untouched [$inst getName]
        continue
      }
      set flop [string match flop_* $name]
      set kind [lindex [split $name _] 0]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$flop && [[$iterm getMTerm] getName] eq "CLK"} {
          if {[info exists spare_clock_reach]} {
            lappend spare_flops $inst
          } else {
            $iterm connect $clock_net
          }
        } elseif {!$flop && $kind in $inputs_high} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      if {!$flop} {
        lappend untouched [$inst getName]
      }
    }
    lappend report_clusters [format "cluster %d: point (%.2f, %.2f) um, cells within %.2f um of it" $cluster \
      [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($spread) / $units}]]
    incr cluster
  }
}
if {$cluster == 0} {
  error "no spare cluster found room"
}

# the flip-flops stay free, since a flip-flop under dont_touch stops the tree builder
set_dont_touch [get_cells $untouched]
set_dont_touch [get_nets {spare_*_low spare_*_high}]

# logic cells as the cell classes count them: no block, tap, filler, flip-flop, clock gate, hold
# cell, spare, cell inserted under a name of the layout's own, or inverter on a flip-flop's output
set logic 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|DFF|SDF|ICG|HB)} $master]
      || [regexp {^spare_} [$inst getName]]
      || [regexp {^(hold\d+|(input|output)\d+|scan_out_buffer_\d+|clkbuf_\w+|clock_\w+|memory_clock_\d+_buffer|\w+_clock_buffer|(rebuffer|load_slew|max_length|max_cap|split|wire)\d+)$} [$inst getName]]} {
    continue
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    set net [[$inst findITerm A] getNet]
    set behind_flop 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
            && [[$iterm getMTerm] getName] eq "QN"} {
          set behind_flop 1
        }
      }
    }
    if {$behind_flop} {
      continue
    }
  }
  incr logic
}

set spares [expr {$cluster * ([llength $masters] - 2)}]
set channel [open $build/reports/spares.rpt w]
puts $channel [format "pitch %.2f x %.2f um asked, %.2f x %.2f um used, %d x %d grid points" $pitch_x $pitch_y \
  [expr {$step_x / $units}] [expr {$step_y / $units}] $columns $lines]
puts $channel "clusters placed: $cluster"
puts $channel "grid points dropped: [llength $dropped] [join $dropped {, }]"
puts $channel "cells by master:"
foreach {name count} $spare_cells {
  puts $channel [format "  %-24s %6d" $name [expr {$count * $cluster}]]
}
foreach name $tie_masters {
  puts $channel [format "  %-24s %6d" $name $cluster]
}
puts $channel [format "spare cells (ties left out) %d against %d logic cells: %.2f%%" $spares $logic \
  [expr {100.0 * $spares / max(1, $logic)}]]
puts $channel "revision ID pairs: [llength $report_pairs]"
foreach line $report_pairs {
  puts $channel "  $line"
}
foreach line $report_clusters {
  puts $channel $line
}
close $channel
puts [format "spares: %d clusters, %d grid points dropped, %d spare cells, %.2f%% of %d logic cells" \
  $cluster [llength $dropped] $spares [expr {100.0 * $spares / max(1, $logic)}] $logic]
