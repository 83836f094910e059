set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_top.tcl]

read_physical $macro_lefs
read_db [file join $out_dir 2_scan_swap.odb]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the band and strips as in the partition, with M7 to M9 across the whole column;
# the M9 straps are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_args $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[dict_args $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[dict_args $strap_m7]
add_pdn_stripe -grid core -layer M8 {*}[dict_args $strap_m8]
add_pdn_stripe -grid core -layer M9 {*}[dict_args $strap_m9]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider via pitches keep the cuts above M6 at the spacing that the rule deck asks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# partitions join on their M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
  -halo [lrepeat 4 $partition_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# M5 straps across the SRAMs' M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 {*}[dict_args $sram_strap_m5]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

supply_check

# The reduction unit and its elimination take the combining stage's sums, which follow the
# array beside the matrix SRAMs, and return words to the crossbar and the transmit SRAMs at the
# east end, so their cells are held in a region across the middle of the band. This is done here
# and not at the floorplan, because the scan swap makes new flops.
if {$reduction_region ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set matrix_box {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $matrix_master} {
      set box [$inst getBBox]
      if {$matrix_box eq {}} {
        set matrix_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $matrix_box x0 y0 x1 y1
        set matrix_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
  if {$matrix_box eq {}} {
    error "no $matrix_master placed"
  }
  set transmit_west {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $transmit_master} {
      set x [[$inst getBBox] xMin]
      set transmit_west [expr {$transmit_west eq {} ? $x : min($transmit_west, $x)}]
    }
  }
  if {$transmit_west eq {}} {
    error "no $transmit_master placed"
  }
  lassign $matrix_box matrix_west matrix_south matrix_east matrix_north
  set band_bottom 0
  set band_top [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $matrix_south} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } elseif {[$box yMin] >= $matrix_north} {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
  set members {}
  set member_area 0.0
  foreach inst [$block getInsts] {
    if {[string match $reduction_pattern [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {[llength $members] == 0} {
    error "no instance matches $reduction_pattern"
  }

  # the region spans the band's height, its width set by the cells' area at the region's density
  set halo [expr {int($partition_halo * $dbu)}]
  set bottom [expr {$band_bottom + $halo}]
  set top [expr {$band_top - $halo}]
  set width [expr {int($member_area / $reduction_density / ($top - $bottom))}]
  set free_west [expr {$matrix_east + int($macro_halo * $dbu)}]
  set free_east [expr {$transmit_west - int($macro_halo * $dbu)}]
  set center [expr {$free_west + $reduction_center * ($free_east - $free_west)}]
  set west [expr {max($free_west, int($center - $width / 2))}]
  set east [expr {min($free_east, $west + $width)}]
  set region [odb::dbRegion_create $block $reduction_region]
  odb::dbBox_create $region $west $bottom $east $top
  $region setRegionType INCLUSIVE
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "region %s: %d instances, %.0f um2 of cells in %.1f x %.1f um from x = %.1f um" $reduction_region \
    [llength $members] [expr {$member_area / $dbu / $dbu}] [expr {double($east - $west) / $dbu}] \
    [expr {double($top - $bottom) / $dbu}] [expr {double($west) / $dbu}]]
}

save_stage 3_pdn
