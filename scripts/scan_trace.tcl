source [file join [file dirname [info script]] checks.tcl]
set check_name scan_trace

set design [need DESIGN]
set netlist [need_file [need NETLIST]]
set out [need OUT]
file mkdir $out

# the netlist, with hardened blocks as their abstracts
read_lef [tech_lef]
foreach lef [cell_lefs] {
  read_lef $lef
}
read_lef [sram_lef]
set blocks {}
if {$design eq "rmi_top"} {
  set chain_dir [need CHAIN_DIR]
  foreach partition $partitions {
    read_lef [need_file [level_build $partition]/$partition/$partition.lef]
    set table [need_file $chain_dir/$partition/chains.tcl]
    source $table
    dict set blocks $partition $chains
  }
}
if {[catch {read_verilog $netlist; link_design $design} message]} {
  stop "cannot read $netlist: $message"
}
set block [ord::get_db_block]
puts "scan_trace: $design from $netlist, [llength [$block getInsts]] instances"

# whether a net carries test_mode itself, straight from its port or through the buffers and an
# even count of inverters that repair puts on the port's net
proc carries_test_mode {net} {
  set port [$::block findBTerm test_mode]
  if {$port eq "NULL"} {
    return 0
  }
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {$net eq [$port getNet]} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# an AND gate whose other input is test_mode passes the chain in test mode, where the scan outputs
# of some steppings are gated
proc test_mode_gate {inst iterm} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && $input ne $iterm && [carries_test_mode [$input getNet]]} {
      return 1
    }
  }
  return 0
}

# next scan input on a net, through the buffers and inverters that repair adds
proc successors {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend found [list port $index $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[dict exists $::blocks $master] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list block $inst $index $inversions]
      } elseif {[regexp {^(BUF|HB)} $master] || [regexp {^(INV|CKINV)} $master] || [test_mode_gate $inst $iterm]} {
        set invert [regexp {^(INV|CKINV)} $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inversions + $invert}]]
          }
        }
      }
    }
  }
  return $found
}

# each chain from its scan input to a scan output
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs $index
  }
}
set inputs [lsort -integer $inputs]
if {[llength $inputs] == 0} {
  stop "$design has no scan inputs"
}
set on_chain {}
set block_chains {}
set chains {}
foreach index $inputs {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set own 0
  set inside 0
  set inversions 0
  set segments {}
  set end ""
  set where "scan_in\[$index\]"
  while {$end eq ""} {
    if {$net eq "NULL"} {
      fail "chain $index is cut after $where"
      break
    }
    set next [successors $net]
    if {[llength $next] != 1} {
      fail "chain $index forks or stops after $where: [llength $next] scan inputs follow"
      break
    }
    set next [lindex $next 0]
    set kind [lindex $next 0]
    incr inversions [lindex $next end]
    switch $kind {
      port {
        set end [lindex $next 1]
      }
      flop {
        set inst [lindex $next 1]
        set name [$inst getName]
        if {[dict exists $on_chain $name]} {
          fail "chain $index loops back to $name"
          break
        }
        dict set on_chain $name $index
        incr own
        incr inversions
        set where $name
        set net [[$inst findITerm QN] getNet]
      }
      block {
        lassign $next - inst inner
        set master [[$inst getMaster] getName]
        set key "[$inst getName] $inner"
        if {[dict exists $block_chains $key]} {
          fail "chain $index enters [$inst getName] chain $inner a second time"
          break
        }
        dict set block_chains $key $index
        set inner_chain [dict get $blocks $master $inner]
        incr inside [dict get $inner_chain length]
        incr inversions [dict get $inner_chain inverted]
        lappend segments "[$inst getName]:$inner"
        set where "[$inst getName]/scan_out\[[dict get $inner_chain output]\]"
        set net [[$inst findITerm "scan_out\[[dict get $inner_chain output]\]"] getNet]
      }
    }
  }
  if {$end eq ""} {
    continue
  }
  if {$end != $index} {
    fail "chain $index leaves by scan_out\[$end\]"
  }
  set length [expr {$own + $inside}]
  set inverted [expr {$inversions % 2}]
  dict set chains $index [dict create output $end length $length inverted $inverted]
  set through [expr {[llength $segments] ? " through [join $segments {, }]" : ""}]
  puts [format "chain %2d: %5d flops (%d own)%s, %s" $index $length $own $through \
    [expr {$inverted ? "inverted" : "not inverted"}]]
}

# every scan flop on a chain, every block chain used; spare flops stand outside the chains, with
# their scan pins tied low
set scan_flops 0
set spare_flops 0
set missing {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $blocks $master]} {
    foreach inner [dict keys [dict get $blocks $master]] {
      if {![dict exists $block_chains "[$inst getName] $inner"]} {
        fail "chain $inner of [$inst getName] is on no chain of the top"
      }
    }
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] of $scan_flops scan flops are on no chain, such as [lrange $missing 0 2]"
} else {
  pass "$scan_flops own scan flops on [dict size $chains] chains[expr {$spare_flops ? ", $spare_flops spare flops outside them" : ""}]"
}
if {[llength $failures] > 0} {
  finish
}

# chain table for the top and the testbench
set file [open $out/chains.tcl w]
puts $file [list set chains $chains]
close $file

set lengths {}
set inverted {}
foreach index $inputs {
  lappend lengths [dict get $chains $index length]
  lappend inverted [dict get $chains $index inverted]
}
set file [open $out/chains.svh w]
puts $file "localparam int CHAINS = [llength $inputs];"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit INVERTED \[CHAINS\] = '{[join $inverted {, }]};"
close $file

# the design under test: clocks and test controls driven, every other input held at its idle value
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bit 0
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  if {$bit eq ""} {
    set bit 0
  }
  dict set directions $base [$bterm getIoType]
  dict set widths $base [expr {max($bit + 1, [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}])}]
}
set connections {}
foreach base [lsort [dict keys $directions]] {
  switch -glob -- $base {
    clk - pclk { set value $base }
    scan_in - scan_out { set value $base }
    scan_en - test_mode - rst_n - presetn { set value "1'b1" }
    default {
      set value [expr {[dict get $directions $base] eq "INPUT" ? "'0" : ""}]
    }
  }
  lappend connections "    .$base\($value\)"
}
set file [open $out/dut.svh w]
puts $file "$design dut (\n[join $connections ",\n"]\n);"
close $file

puts "scan_trace: chains written to $out"
finish
