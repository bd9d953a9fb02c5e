source [file join [file dirname [info script]] common.tcl]
read_db $build/6_place.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]

# net on a pin or port, made if missing
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

# scan flops by clock, with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    lappend clocks [get_full_name $clock]
  }
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] is clocked by '$clocks', not by one clock"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [lindex $clocks 0] [list $inst $x $y]
}

# chains of each clock: equal shares of its flops in columns from west to east, each
# column walked in bands from south to north, alternately east and west within a band
set band [expr {int($scan_band * 1000)}]
set chain $scan_first_chain
foreach {clock count} $scan_chains {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set total [llength $members]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set column {}
    foreach member [lrange $members $first $last] {
      lassign $member inst x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend column [list $inst $row $key]
    }
    set column [lsort -integer -index 2 $column]
    set column [lsort -integer -index 1 $column]

    set previous [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
    foreach member $column {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] [$block makeNewNetName]]
    }

    # the scan output leaves its tie-off for the last flop's output
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [llength [$tie getITerms]] == 1} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tie getITerms]] == 0} {
        odb::dbNet_destroy $tie
      }
    }
    puts "chain $chain: $clock, [llength $column] flops"
    incr chain
  }
}

# a level may hold its scan outputs low outside test mode, as the RTL ties them, so that no chain's
# last flop shows at the pins in functional mode, where nothing resets it
if {[info exists scan_out_gate]} {
  set master [[ord::get_db] findMaster $scan_out_gate]
  set test_mode [[$block findBTerm test_mode] getNet]
  set gated 0
  foreach output [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$output getName]]} {
      continue
    }
    # names without brackets, which a reader would take for a bit of the port's bus; the chain's own
    # net bore the port's name and must lose it, since the port now leaves the gate
    regexp {\[(\d+)\]} [$output getName] -> chain
    set chain_end [$output getNet]
    $chain_end rename scan_out_chain_$chain
    set gate [odb::dbInst_create $block $master scan_out_gate_$chain]
    set net [odb::dbNet_create $block scan_out_gated_$chain]
    $output disconnect
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $net
    set box [$output getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    # the port's buffer, which the repair stage's port buffering leaves out on an output that case
    # analysis holds constant
    if {[info exists scan_out_buffer]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
      set port_net [odb::dbNet_create $block scan_out_port_$chain]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      $output connect $port_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    } else {
      $output connect $net
    }
    incr gated
  }
  detailed_placement
  puts "scan outputs gated by test_mode: $gated"
}

save_stage 7_stitch
