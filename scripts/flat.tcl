set levels [concat $partitions rmi_top]
set checks_build [optional CHECKS_BUILD $root/build/checks]

# every level's netlist and parasitics: routed with extracted SPEF, or placed with an estimate
# that says so; FLAT_NETLIST_NAME and FLAT_SPEF_NAME name others
proc flat_sources {corner} {
  set source [optional FLAT_SOURCE routed]
  set sources {}
  foreach design $::levels {
    switch $source {
      routed {
        set final [need_file [level_build $design]/$design/final.v]
        set netlist [need_file [optional FLAT_NETLIST_$design $final]]
        set extracted [extracted_spef $design $corner [file rootname $final].def]
        if {[llength $extracted] == 0} {
          stop "no extracted SPEF of $design at $corner"
        }
        set spef [lindex $extracted 0]
      }
      placed {
        set netlist [need_file [level_build $design]/$design/8_placed.v]
        set spef [need_file $::checks_build/flat/estimate/$design.spef]
      }
      given {
        set netlist [need_file [need FLAT_NETLIST_$design]]
        set spef [need_file [need FLAT_SPEF_$design]]
      }
      default {
        stop "FLAT_SOURCE is $source, not routed, placed or given"
      }
    }
    dict set sources $design [list $netlist $spef]
  }
  return $sources
}

# the top linked with every partition's netlist, each copy with its own parasitics
proc load_flat {corner mode} {
  set sources [flat_sources $corner]
  suppress_msg 1212
  foreach lib [cell_libs $corner] {
    read_liberty $lib
  }
  read_liberty [sram_lib]
  foreach design $::levels {
    if {[catch {read_verilog [lindex [dict get $sources $design] 0]} message]} {
      stop "cannot read the netlist of $design: $message"
    }
  }
  if {[catch {link_design rmi_top} message]} {
    stop "cannot link rmi_top: $message"
  }

  set instances {}
  foreach partition $::partitions {
    set copies [get_cells -quiet -filter "ref_name == $partition" *]
    if {[llength $copies] == 0} {
      stop "rmi_top has no instance of $partition"
    }
    foreach copy $copies {
      dict set instances [get_full_name $copy] $partition
    }
  }

  read_spef [lindex [dict get $sources rmi_top] 1]
  dict for {instance partition} $instances {
    read_spef -path $instance [lindex [dict get $sources $partition] 1]
  }

  # placed netlists have no clock tree, so their clocks stay ideal
  set ::clock_tree_built [expr {[optional FLAT_SOURCE routed] ne "placed"}]
  set ::env(SDC_MODE) $mode
  set sdc [optional FLAT_SDC $::constraints_dir/rmi_top.sdc]
  if {[catch {read_sdc [need_file $sdc]} message]} {
    stop "cannot read the top's constraints: $message"
  }

  foreach design $::levels {
    lassign [dict get $sources $design] netlist spef
    set from [expr {[level_build $design] ne $::pnr_build ? " of [level_build $design]" : ""}]
    puts "  $design: [file tail $netlist], [file tail $spef]$from"
  }
  puts "  constraints [file tail $sdc] in mode $mode"
  puts "  clocks [expr {$::clock_tree_built ? "propagated" : "ideal (no clock tree)"}]"
  return $instances
}
