source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl

read_db $results/5_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/5_route_drc.rpt -verbose 1

# ANTENNAS
check_antennas -report_file $results/5_route_antenna.rpt

write_db $results/5_route.odb
