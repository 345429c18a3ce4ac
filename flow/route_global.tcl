source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl
source $::env(FLOW_DIR)/checks.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $results/5_grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# A level can name inputs that its constraints hold by case analysis, such as scan_en, to be left free
# here as in its earlier stages, so that their nets are repaired on the routed estimates too.
if {[info exists repair_free_inputs]} {
  unset_case_analysis [get_ports $repair_free_inputs]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
source $::env(FLOW_DIR)/place_spares.tcl
global_route -end_incremental -congestion_report_file $results/5_grt_congestion.rpt
if {[info exists repair_free_inputs]} {
  set_case_analysis 0 [get_ports $repair_free_inputs]
}
check_placement
global_connect
check_supplies

# TIMING
estimate_parasitics -global_routing
report_design_area
report_clock_latency -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 > $results/5_grt_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 > $results/5_grt_hold_$corner.rpt
}
check_constrained $results/5_grt_unconstrained.rpt

write_db $results/5_grt.odb
