source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl
source $::env(FLOW_DIR)/checks.tcl

read_db $results/eco_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_supplies

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_design_area
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 > $results/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 > $results/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_constrained $results/final_unconstrained.rpt
