source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/rdu_part/config.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl

read_db $results/2_scan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
puts "scan flops stitched: [stitch_scan_chains $flops $scan_edge 0 $scan_chains]"
global_placement -incremental -timing_driven -density $place_density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
global_connect
check_supplies

# TIMING
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 > $results/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $results/3_place_hold.rpt
check_constrained $results/3_place_unconstrained.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
