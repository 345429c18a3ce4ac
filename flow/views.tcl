source $::env(FLOW_DIR)/common.tcl

read_db $results/3_place.odb

# ABSTRACT
# Every layer that the block uses is closed over its whole area, so the top routes over it on M7 only.
write_abstract_lef -bloat_occupied_layers $results/3_place.lef

# TIMING VIEW
# The view's constraints drive no input, because a driver on clk would add its delay to every arc.
read_sdc $::env(VIEW_SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_slow -cell_name $::env(DESIGN) $results/3_place_slow.lib
