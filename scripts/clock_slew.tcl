source [file join [file dirname [info script]] checks.tcl]
set check_name clock_slew

set design [need DESIGN]
set corner [need CORNER]
set mode [need MODE]
set layout [need_file [need LAYOUT]]
set sdc [need_file $constraints_dir/$design.sdc]

# bars: sign-off's clock-pin slew at the typical corner, the SDC's max transition elsewhere, which
# is the last one set on the design in the SDC and the files that it sources, read in order
proc sdc_text {path} {
  set channel [open [need_file $path]]
  set text [read $channel]
  close $channel
  set expanded {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && ![string match /* $sourced]} {
      append expanded [sdc_text $::root/$sourced] \n
    } else {
      append expanded $line \n
    }
  }
  return $expanded
}
set limits [regexp -all -inline {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [sdc_text $sdc]]
if {[llength $limits] == 0} {
  stop "no max transition on the design in $sdc or the files that it sources"
}
set sdc_limit [lindex $limits end]
set bars [dict create TT 60.0 SS $sdc_limit FF $sdc_limit]
set targets [dict create TT {55 A0} SS {55 A0} FF {}]
if {![dict exists $bars $corner]} {
  stop "unknown corner $corner"
}
set bar [dict get $bars $corner]

# layout, libraries and constraints
read_lef [tech_lef]
foreach lef [cell_lefs] {
  read_lef $lef
}
read_lef [sram_lef]
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
read_liberty [sram_lib]
if {$design eq "rmi_top"} {
  foreach partition $partitions {
    read_lef [need_file [level_build $partition]/$partition/$partition.lef]
    read_liberty [need_file [level_build $partition]/$partition/${partition}_$corner.lib]
  }
}
if {[catch {read_def $layout} message]} {
  stop "cannot read $layout: $message"
}
set extracted [extracted_spef $design $corner $layout]
if {[llength $extracted] > 0} {
  lassign $extracted spef origin
  read_spef $spef
  set parasitics "from $origin ([file tail $spef])"
} else {
  source [need_file $platform/setRC.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "cannot read $sdc: $message"
}
set block [ord::get_db_block]

# clock network from each clock port: buffers, inverters, gates and muxes are followed, and
# registers, memories and hardened blocks end it
proc is_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}]
}
set network {}
set sinks 0
set cells {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      stop "clock port $port is not connected"
    }
    dict set network $port port
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
          dict set network $name driver
          continue
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        dict set network $name load
        if {[is_sink $inst]} {
          incr sinks
          continue
        }
        dict set cells [$inst getName] [[$inst getMaster] getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
if {$sinks == 0} {
  stop "no register or macro clock pin found from the clock ports"
}
if {[dict size $cells] == 0} {
  stop "$layout has no clock tree: the clock ports drive $sinks clock pins directly"
}

# slew at every pin of the network
set measured 0
set over {}
set worst 0.0
set worst_pin ""
dict for {name role} $network {
  set pin [expr {$role eq "port" ? [get_ports $name] : [get_pins $name]}]
  if {[llength $pin] != 1} {
    fail "cannot find $name in the timing graph"
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0.0} {
    fail "no slew at $name"
    continue
  }
  incr measured
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $bar} {
    lappend over [list $slew $name]
  }
}

puts [format "%s %s %s: %d clock-tree pins (%d cells, %d sinks), parasitics %s" \
  $design $corner $mode $measured [dict size $cells] $sinks $parasitics]
set text [format "worst clock slew %.1f ps at %s, bar %.0f ps" $worst $worst_pin $bar]
foreach {target stepping} [dict get $targets $corner] {
  append text [format ", %s build target %d ps %s" $stepping $target [expr {$worst <= $target ? "met" : "missed"}]]
}
if {[llength $over] > 0} {
  fail "$text, [llength $over] pins over the bar"
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "     %.1f ps %s" {*}$item]
  }
} else {
  pass $text
}
finish
