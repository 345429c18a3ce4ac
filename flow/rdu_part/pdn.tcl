source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/rdu_part/config.tcl
source $::env(FLOW_DIR)/sram_grid.tcl

read_db $results/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
set row_end_straps [add_row_end_straps core M5 $m5_strap_width $m5_strap_spacing $m5_strap_pitch $m5_strap_offset \
  $row_end_reach]
puts "row end straps on M5 at: $row_end_straps"
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The core M5 straps run over the SRAMs and pick up their M4 supply rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
clear_sram_pin_edges fakeram* 0.040

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_pdn.odb
