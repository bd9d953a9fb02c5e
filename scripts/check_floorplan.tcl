set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}
proc finish {} {
  if {[llength $::failures] > 0} {
    puts "check_floorplan: [llength $::failures] target(s) missed in $::design"
    exit 1
  }
  puts "check_floorplan: $::design meets its floorplan and scan targets"
  exit 0
}
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
  return $::env($name)
}
proc need_file {path} {
  if {![file exists $path]} {
    fail "missing $path"
    finish
  }
  return $path
}

set design [need DESIGN]
set def [need_file [need DEF]]
set root [file dirname [file dirname [file normalize [info script]]]]
set flow_dir $root/flow
set platform [need FLOW_HOME]/platforms/asap7
set build [file dirname [file normalize $def]]

# targets of the floorplan and the test plan
set targets {
  rmi_slice    {utilization 0.52 top_layer M6 chains {clk 4} kind partition}
  rmi_frontend {utilization 0.50 top_layer M6 chains {clk 4} kind partition}
  rmi_top      {utilization {}   top_layer M7 chains {clk 3 pclk 1} kind top}
}
if {![dict exists $targets $design]} {
  fail "no targets for $design"
  finish
}
set target [dict get $targets $design]
set utilization_slack 0.05
set max_channel 12.0
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# the flow's settings
proc set_thread_count {count} {}
source [need_file $flow_dir/$design.tcl]

# the placed design
read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
  read_lef [need_file $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef]
}
foreach macro $macros {
  read_lef [need_file [lindex $macro 1]]
}
if {[catch {read_def $def} message]} {
  fail "cannot read $def: $message"
  finish
}
set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}
set die [$block getDieArea]

# utilization: cells and taps over the core less the macros and their halos
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
set margin [expr {int(round($core_margin * [$block getDbUnitsPerMicron]))}]
set core_box [list [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
set halo [expr {int(round($macro_halo * [$block getDbUnitsPerMicron]))}]
set cell_area 0.0
set blocked {}
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macro_insts $inst
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fail "[$inst getName] is not placed"
  }
}
set blocked_area 0.0
foreach box $blocked {
  set blocked_area [expr {$blocked_area + [overlap $box $core_box]}]
}
set free_area [expr {[overlap $core_box $core_box] - $blocked_area}]
set measured [expr {$cell_area / $free_area}]
set wanted [dict get $target utilization]
if {$wanted ne ""} {
  if {abs($utilization - $wanted) > 1e-6} {
    fail "flow settings aim at [format %.0f [expr {100 * $utilization}]]% utilization, the target is [format %.0f [expr {100 * $wanted}]]%"
  }
  set text [format "utilization %.1f%% (target %.0f%%)" [expr {100 * $measured}] [expr {100 * $wanted}]]
  if {$measured > $wanted + 1e-3} {
    fail "$text is over the target"
  } elseif {$measured < $wanted - $utilization_slack} {
    fail "$text leaves the core over [format %.0f [expr {100 * $utilization_slack}]] points emptier than planned"
  } else {
    pass $text
  }
} else {
  pass [format "top utilization %.1f%% (no target)" [expr {100 * $measured}]]
}

# halos and keep-outs: no row and no cell within a macro's halo
if {$macro_halo < 1.0 && [llength $macro_insts] > 0} {
  fail "macro halo of $macro_halo um is under 1 um"
}
set intrusions 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $blocked {
    if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout] > 0} {
      incr intrusions
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $blocked {
    if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout] > 0} {
      incr intrusions
    }
  }
}
if {$intrusions > 0} {
  fail "$intrusions rows or cells lie inside macro halos"
} elseif {[llength $macro_insts] > 0} {
  pass "rows and cells keep out of the halos of [llength $macro_insts] macros"
}

# whitespace for hold buffers in front of each memory's pin face
if {$macro_plan eq "bank_rows"} {
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set bare 0
  set depth [expr {int(round(($macro_halo + $hold_room) * [$block getDbUnitsPerMicron]))}]
  foreach inst $macro_insts {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R90"} {
      set face [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    } else {
      set face [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    set covered 0.0
    foreach area $soft {
      set covered [expr {$covered + [overlap $face $area]}]
    }
    if {$covered < 0.5 * [overlap $face $face] * $hold_room / ($macro_halo + $hold_room)} {
      incr bare
    }
  }
  if {$bare > 0} {
    fail "$bare memories have no room for hold buffers in front of their pins"
  } else {
    pass "room for hold buffers in front of every memory's pins"
  }
}

# pins: which edge each port lies on
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die $::die
  set tolerance 200
  if {[$box xMin] - [$die xMin] <= $tolerance} { return west }
  if {[$die xMax] - [$box xMax] <= $tolerance} { return east }
  if {[$box yMin] - [$die yMin] <= $tolerance} { return south }
  if {[$die yMax] - [$box yMax] <= $tolerance} { return north }
  return inside
}
proc centre_x {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
proc supply {bterm} {
  return [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
}
set misplaced {}
set layers_used {}
foreach bterm [$block getBTerms] {
  if {[supply $bterm]} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers_used [[$box getTechLayer] getName] 1
    }
  }
  set edge [edge_of $bterm]
  switch $pin_plan {
    slice {
      set expected east
    }
    frontend {
      set expected [expr {[regexp {^(opd_|res_|cmd_)} $name] ? "north" : "south"}]
    }
    top {
      set expected [expr {[regexp {^(opd_|res_|cmd_)} $name] ? "north" : "west"}]
    }
  }
  if {$edge ne $expected} {
    lappend misplaced "$name ($edge, wants $expected)"
  }
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins on the wrong edge: [lrange $misplaced 0 9]"
} else {
  pass "every signal pin on its edge ($pin_plan plan)"
}

# lane order on the north edge
if {$pin_plan in {frontend top}} {
  set lanes [expr {[llength [port_names opd_data*]] / 8}]
  set order_faults 0
  set previous_right -1
  set lane_edges {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set xs {}
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend xs [centre_x "opd_data\[$bit\]"] [centre_x "res_data\[$bit\]"]
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    if {$left <= $previous_right} {
      incr order_faults
    }
    lappend lane_edges [list $left $right]
    set previous_right $right
  }
  set middle_left [lindex $lane_edges [expr {$lanes / 2 - 1}] 1]
  set middle_right [lindex $lane_edges [expr {$lanes / 2}] 0]
  foreach name [concat [port_names cmd_*] [port_names opd_valid] [port_names opd_ready] \
                  [port_names res_valid] [port_names res_tag*]] {
    set x [centre_x $name]
    if {$x <= $middle_left || $x >= $middle_right} {
      incr order_faults
    }
  }
  if {$order_faults > 0} {
    fail "$order_faults faults in the north lane order"
  } else {
    pass "north pins in lane order, the command bus between lanes [expr {$lanes / 2 - 1}] and [expr {$lanes / 2}]"
  }
}

# macro orientation: each memory's pin face towards the band, each block's pin side towards the column
set orient_faults 0
set core_mid_x [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2}]
set core_mid_y [expr {([lindex $core_box 1] + [lindex $core_box 3]) / 2}]
foreach inst $macro_insts {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set name [[$inst getMaster] getName]
  if {$name eq "rmi_sram_1r1w_128x64"} {
    set wanted [expr {([$box yMin] + [$box yMax]) / 2 > $core_mid_y ? "R90" : "R270"}]
  } elseif {$name eq "rmi_slice"} {
    set wanted [expr {([$box xMin] + [$box xMax]) / 2 < $core_mid_x ? "R0" : "MY"}]
  } else {
    set wanted R0
  }
  if {$orient ne $wanted} {
    fail "[$inst getName] is $orient, wants $wanted"
    incr orient_faults
  }
}
if {$orient_faults == 0 && [llength $macro_insts] > 0} {
  pass "[llength $macro_insts] macros face their pins to the logic"
}

# scan chains: traced from each scan input, one clock each, none ending on a synchronizer
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
# next scan input on a net, through buffers and inverters that repair may have added
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
        lappend found [list block $inst $inner]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained {}
set chains_found {}
set scan_faults 0
foreach input [port_names scan_in*] {
  regexp {\[(\d+)\]} $input -> index
  set net [[$block findBTerm $input] getNet]
  set clocks {}
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL" && $end eq "" && $length < 200000} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "$input: after [expr {$last eq "" ? "the port" : $last}] the chain reaches [llength $loads] scan inputs"
      incr scan_faults
      break
    }
    lassign [lindex $loads 0] kind object inner
    switch $kind {
      port {
        set end $object
      }
      flop {
        dict set clocks [clock_root [$object findITerm CLK]] 1
        dict set chained [$object getName] 1
        set last [$object getName]
        set net [[$object findITerm QN] getNet]
        incr length
      }
      block {
        dict set clocks "[$object getName]:$inner" 1
        set net [[$object findITerm "scan_out\[$inner\]"] getNet]
      }
    }
  }
  if {$end eq ""} {
    continue
  }
  set expected "scan_out\[$index\]"
  if {$end ne $expected} {
    fail "$input leads to $end, not $expected"
    incr scan_faults
  }
  if {$last ne "" && [regexp $scan_exclude $last]} {
    fail "$input ends on the synchronizer stage $last"
    incr scan_faults
  }
  set own_clocks [lsearch -all -inline -not [dict keys $clocks] *:*]
  if {$length > 0} {
    if {[llength $own_clocks] != 1 || [lindex $own_clocks 0] eq ""} {
      fail "$input: chain of $length flops on clocks '$own_clocks'"
      incr scan_faults
    } else {
      dict lappend chains_found [lindex $own_clocks 0] $length
    }
  }
}
set unchained 0
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
  if {[string match DFF* $master] && ![regexp $scan_exclude [$inst getName]]} {
    incr unscanned
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops are on no chain"
}
if {$unscanned > 0} {
  fail "$unscanned flops outside the synchronizers are not scan flops"
}
set wanted_chains [dict get $target chains]
if {$scan_chains ne $wanted_chains} {
  fail "flow settings make chains '$scan_chains', the plan wants '$wanted_chains'"
}
foreach {clock count} $wanted_chains {
  set lengths [expr {[dict exists $chains_found $clock] ? [dict get $chains_found $clock] : {}}]
  if {[llength $lengths] != $count} {
    fail "[llength $lengths] chains on $clock, the plan wants $count"
    incr scan_faults
  } else {
    pass "$count chains on $clock, lengths $lengths"
  }
}

# routing layers
set top_layer [dict get $target top_layer]
set top_index [lsearch $layer_order $top_layer]
if {[lindex $signal_layers 1] ne $top_layer} {
  fail "flow settings route signals up to [lindex $signal_layers 1], the plan wants $top_layer"
}
foreach layer [dict keys $layers_used] {
  if {[lsearch $layer_order $layer] > $top_index} {
    fail "pins on $layer, above $top_layer"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[lsearch $layer_order $layer] > $top_index} {
        fail "supply wires of [$net getName] on $layer, above $top_layer"
        break
      }
    }
  }
}
pass "signals route on [join $signal_layers { to }], pins on [lsort [dict keys $layers_used]]"

# channels between partitions at the top: the band under the front end and the column between
# the slices hold the top's logic and are at least as wide as planned, every other gap between
# two facing partitions is a plain channel
proc facing {a b axis} {
  lassign $a - - ax1 ay1 ax2 ay2
  lassign $b - - bx1 by1 bx2 by2
  if {$axis eq "y"} {
    return [expr {min($ax2, $bx2) > max($ax1, $bx1)}]
  }
  return [expr {min($ay2, $by2) > max($ay1, $by1)}]
}
proc between {a b c axis} {
  lassign $a - - ax1 ay1 ax2 ay2
  lassign $b - - bx1 by1 bx2 by2
  lassign $c - - cx1 cy1 cx2 cy2
  if {$axis eq "y"} {
    return [expr {[facing $a $c y] && [facing $b $c y]
                  && $cy1 >= min($ay2, $by2) - 0.01 && $cy2 <= max($ay1, $by1) + 0.01}]
  }
  return [expr {[facing $a $c x] && [facing $b $c x]
                && $cx1 >= min($ax2, $bx2) - 0.01 && $cx2 <= max($ax1, $bx1) + 0.01}]
}
if {[dict get $target kind] eq "top"} {
  set partitions {}
  foreach inst $macro_insts {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  foreach a $partitions {
    foreach b $partitions {
      lassign $a name_a master_a ax1 ay1 ax2 ay2
      lassign $b name_b master_b bx1 by1 bx2 by2
      if {[string compare $name_a $name_b] >= 0} {
        continue
      }
      if {[facing $a $b y]} {
        set axis y
        set gap [expr {max($ay1, $by1) - min($ay2, $by2)}]
        set kind [expr {$master_a ne $master_b ? "band" : "channel"}]
      } elseif {[facing $a $b x]} {
        set axis x
        set gap [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
        set kind [expr {$master_a eq "rmi_slice" && $master_b eq "rmi_slice" ? "column" : "channel"}]
      } else {
        continue
      }
      set hidden 0
      foreach c $partitions {
        if {$c ne $a && $c ne $b && [between $a $b $c $axis]} {
          set hidden 1
        }
      }
      if {$hidden} {
        continue
      }
      set text [format "%s of %.1f um between %s and %s" $kind $gap $name_a $name_b]
      if {$gap < 0} {
        fail "$name_a and $name_b overlap"
      } elseif {$kind eq "band" && $gap < $band_height - 0.5} {
        fail "$text, under the planned $band_height um"
      } elseif {$kind eq "column" && $gap < $column_width - 0.5} {
        fail "$text, under the planned $column_width um"
      } elseif {$kind eq "channel" && $gap > $max_channel} {
        fail "$text, over $max_channel um"
      } else {
        pass $text
      }
    }
  }
}

finish
