source $::env(FLOW_DIR)/common.tcl

read_db $results/final.odb
set corner [lindex $corners 0]
set views $results/views

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}

# TIMING VIEW
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
source $platform/setRC.tcl
read_spef $results/final.spef
report_clock_latency -digits 1
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
