source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/twill_rdu/config.tcl
source $::env(FLOW_DIR)/scan.tcl

read_db $results/2_pdn.odb

set swapped [swap_scan_flops $scan_flop_map $scan_exclude scan_en]
puts "scan flops: $swapped"

global_connect
report_design_area
write_db $results/2_scan.odb
