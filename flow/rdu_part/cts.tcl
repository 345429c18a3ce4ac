source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/rdu_part/config.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/scan.tcl

read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)

# PORT BUFFERS
# Placement repair leaves a few ports wired straight to logic, and every switching port needs a buffer. The
# ports that the function mode holds by case analysis are left free here and in repair, since the shift mode
# times them.
unset_case_analysis [get_ports $repair_free_inputs]
buffer_ports -inputs -outputs
detailed_placement

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well ahead of the flops. Their clock
# pins come off the net here and are hung on the register tree once it stands.
set srams [detach_clock_pins $sram_clock_pins *]

# CLOCK GATES
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# CLOCK TREE
# The constraints put a BUFx4 on every input. Against that driver the tree builder stands its root at the
# pin, one stage that only repeats the pin towards the centre, so the tree is built with the top's driver.
set_driving_cell -lib_cell $clock_pin_driver -pin Y [get_ports clk]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -sink_clustering_size $clock_leaf_size

# SRAMS ON THE REGISTER TREE
hang_on_register_tree $srams SDFH*
detailed_placement

# SLVT TREE
# LVT clock cells put the flops up to 195 ps and the SRAMs up to 204 ps behind the pin, against the plan's
# 190 ps. Their SLVT twins take about 25 ps off every sink.
swap_clock_cells clk $clock_vt
global_connect

# SCAN CHAINS BY CLOCK LEAF
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
lassign [restitch_scan_chains $flops $scan_edge 0 $scan_chains] links crossings removed
puts "scan chains restitched: $links flops, $crossings links between clock leaves, $removed buffers removed"

# TREE
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# TIMING REPAIR
# The port delays count from the mean register arrival, which only exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $repair_free_inputs]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supplies

# TIMING
set_case_analysis 0 [get_ports $repair_free_inputs]
estimate_parasitics -placement
report_design_area
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 > $results/4_cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 > $results/4_cts_hold_$corner.rpt
}
check_constrained $results/4_cts_unconstrained.rpt

write_db $results/4_cts.odb
