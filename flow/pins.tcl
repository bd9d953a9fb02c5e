source [file join [file dirname [info script]] common.tcl]
read_db $build/2_macros.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]

# bits of a bus in index order
proc bus {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

# bits first to first + count - 1 of a bus
proc bits {name first count} {
  return [lrange [bus $name] $first [expr {$first + $count - 1}]]
}

# evenly spaced along one edge, from one coordinate to another, layers taken in turn
proc place_along {ports edge from to layers} {
  set step [expr {($to - $from) / double([llength $ports])}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $::die_height] }
    }
    place_pin -pin_name $port -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr index
  }
}

# ports that no group has taken
proc remaining {taken} {
  set rest {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $taken $name] < 0} {
      lappend rest $name
    }
  }
  return [lsort -dictionary $rest]
}

if {$pin_plan eq "slice"} {
  # each write lane's valid, address, mask and data together, lanes 0 to 3 north of the
  # clock and the read port, lanes 4 to 7 south of them, all on the edge towards the column
  set lanes [llength [bus lane_valid]]
  set addr_width [expr {[llength [bus lane_addr]] / $lanes}]
  set mask_width [expr {[llength [bus lane_mask]] / $lanes}]
  set data_width [expr {[llength [bus lane_data]] / $lanes}]
  set lane_pins {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend lane_pins [concat \
      [bits lane_valid $lane 1] \
      [bits lane_addr [expr {$lane * $addr_width}] $addr_width] \
      [bits lane_mask [expr {$lane * $mask_width}] $mask_width] \
      [bits lane_data [expr {$lane * $data_width}] $data_width]]
  }
  set north_lanes [join [lrange $lane_pins 0 [expr {$lanes / 2 - 1}]]]
  set south_lanes [join [lrange $lane_pins [expr {$lanes / 2}] end]]
  set middle [concat [bus slice_id] [bus clear] [bus fill_start] [bus fill_end] [bus fill_value] \
    [bus rd_valid] [bus rd_addr] [bus rdo_valid] [bits rdo_data 0 64]]
  set middle_tail [concat [bits rdo_data 64 64] [bus sat_count] \
    [bus scan_en] [bus test_mode] [bus scan_in] [bus scan_out]]
  set special [concat [bus clk] [bus rst_n]]
  set taken [concat $north_lanes $south_lanes $middle $middle_tail $special]
  set middle [concat $middle $special [remaining $taken] $middle_tail]

  set ordered [concat $north_lanes $middle $south_lanes]
  place_along $ordered $pin_edge [expr {$die_height - $pin_corner_margin}] $pin_corner_margin $pin_layers
}

if {$pin_plan eq "frontend"} {
  # north: the core's lanes in order from the west corner, each lane's operand and result
  # bits side by side, the command bus and the handshakes between the two halves
  set lanes [expr {[llength [bus opd_data]] / 8}]
  set north {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} {
      set north [concat $north [bus opd_valid] [bus opd_ready] [bus cmd_valid] [bus cmd_ready] \
        [bus cmd_op] [bus cmd_arg] [bus cmd_tag] [bus res_valid] [bus res_tag]]
    }
    foreach operand [bits opd_data [expr {8 * $lane}] 8] result [bits res_data [expr {8 * $lane}] 8] {
      lappend north $operand $result
    }
  }
  place_along $north north $pin_corner_margin [expr {$die_width - $pin_corner_margin}] $north_pin_layers

  # south, from the west: configuration and status towards the register block at the west
  # end of the band, then the read request and filler range, then each write lane beside
  # the read word of the same lane, with the clock and test pins at the middle
  set config [concat [bus cfg_load] [bus cfg_e] [bus cfg_qm] [bus cfg_k0] [bus cfg_ncb] \
    [bus cfg_fstart] [bus cfg_flen] [bus cfg_fvalue] [bus cfg_done] \
    [bus st_busy] [bus st_err_cmd] [bus st_err_cfg] [bus st_start] \
    [bus st_llrs] [bus st_beats] [bus st_stalls] [bus st_conflicts]]
  set requests [concat [bus rd_valid] [bus rd_addr] [bus rd_tag] [bus wr_clear] \
    [bus fill_start] [bus fill_end] [bus fill_value] [bus rdx_valid] [bus rdx_tag]]
  set write_lanes [llength [bus wr_valid]]
  set addr_width [expr {[llength [bus wr_addr]] / $write_lanes}]
  set mask_width [expr {[llength [bus wr_mask]] / $write_lanes}]
  set data_width [expr {[llength [bus wr_data]] / $write_lanes}]
  set lane_pins {}
  for {set lane 0} {$lane < $write_lanes} {incr lane} {
    set pins [concat [bits wr_valid $lane 1] \
      [bits wr_addr [expr {$lane * $addr_width}] $addr_width] \
      [bits wr_mask [expr {$lane * $mask_width}] $mask_width]]
    foreach write [bits wr_data [expr {$lane * $data_width}] $data_width] \
            read [bits rdx_data [expr {$lane * $data_width}] $data_width] {
      lappend pins $write $read
    }
    lappend lane_pins $pins
  }
  set special [concat [bus clk] [bus rst_n] [bus scan_en] [bus test_mode] [bus scan_in] [bus scan_out]]
  set taken [concat $north $config $requests [join $lane_pins] $special]
  set middle [concat $special [remaining $taken]]
  set half [expr {$write_lanes / 2}]
  set south [concat $config $requests [join [lrange $lane_pins 0 [expr {$half - 1}]]] \
    $middle [join [lrange $lane_pins $half end]]]
  place_along $south south $pin_corner_margin [expr {$die_width - $pin_corner_margin}] $pin_layers
}

if {$pin_plan eq "top"} {
  # north: each lane pin straight above the front end's pin that it feeds
  set north {}
  foreach port [get_ports {opd_* res_* cmd_*}] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set x ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "rmi_frontend"} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      }
    }
    if {$x eq ""} {
      error "$name reaches no pin of the front end"
    }
    place_pin -pin_name $name -layer [lindex $north_pin_layers 0] -location [list $x $die_height] -force_to_die_boundary
    lappend north $name
  }

  # west: APB, clocks, resets and test along the band, where the register block and the
  # synchronizers sit
  set front [$block findInst [get_full_name [get_cells -filter "ref_name == rmi_frontend" *]]]
  set band_top [expr {[[$front getBBox] yMin] / 1000.0}]
  set band_bottom 0.0
  foreach cell [get_cells -filter "ref_name == rmi_slice" *] {
    set band_bottom [expr {max($band_bottom, [[[$block findInst [get_full_name $cell]] getBBox] yMax] / 1000.0)}]
  }
  set west [concat [bus apb_psel] [bus apb_penable] [bus apb_pwrite] [bus apb_paddr] [bus apb_pwdata] \
    [bus apb_pstrb] [bus apb_pprot] [bus apb_prdata] [bus apb_pready] [bus apb_pslverr] \
    [bus pclk] [bus presetn] [bus clk] [bus rst_n] [bus scan_en] [bus test_mode] [bus scan_in] [bus scan_out]]
  set west [concat $west [remaining [concat $north $west]]]
  place_along $west west [expr {$band_top - $pin_corner_margin}] [expr {$band_bottom + $pin_corner_margin}] $pin_layers
}

save_stage 3_pins
