source [file join [file dirname [info script]] common.tcl]
read_db $build/3_pins.odb
read_sdc $::env(SDC)

# taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_piece

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$top_straps ne ""} {
  lassign $top_straps layer width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$width / 2}] -pitch $pitch -offset [expr {$pitch / 2}]
  add_pdn_connect -grid core -layers [list M6 $layer] -cut_pitch $m6_m7_cut_pitch
}

# partitions: the top's M7 straps cross their M6 supply pins
if {$macro_plan eq "partitions"} {
  define_pdn_grid -name partitions -macro -cells {rmi_frontend rmi_slice} -halo [list $macro_halo $macro_halo]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}

# memories: the core's M5 straps cross their M4 stripes
if {$macro_plan eq "bank_rows"} {
  define_pdn_grid -name memories -macro -cells $sram -halo [list $macro_halo $macro_halo]
  add_pdn_connect -grid memories -layers {M4 M5}
}

# the memories' pins are reached from M5 through V4, so M5 straps must stop short of each
# pin face: an M5 obstruction over the face stands while the grid is built
set block [ord::get_db_block]
set obstructions {}
if {$macro_plan eq "bank_rows"} {
  set m5 [[ord::get_db_tech] findLayer M5]
  set face_reach [expr {int($pin_face_reach * 1000)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
      continue
    }
    set face {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      if {$face eq ""} {
        set face [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $face x1 y1 x2 y2
        set face [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
    }
    lassign $face x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block $m5 [expr {$x1 - $face_reach}] [expr {$y1 - $face_reach}] \
      [expr {$x2 + $face_reach}] [expr {$y2 + $face_reach}]]
  }
}
pdngen
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_power
