set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_group.tcl]

read_physical $macro_lefs
read_db [file join $out_dir 2_scan_swap.odb]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_args $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[dict_args $strap_m6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps across the SRAMs' M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 {*}[dict_args $sram_strap_m5]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

supply_check
save_stage 3_pdn
