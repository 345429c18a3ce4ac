# SPARES
# Spare sets go in after the last repair, so that they cover every logic cell, and after the tree, so that
# neither the restitch nor the tree builder sees their flops. Each set starts at its centre, and the
# detailed placer moves the spares alone into free sites nearby.
source $::env(FLOW_DIR)/spares.tcl

set spare_names {}
foreach instance $::spare_cells {
  dict set spare_names [$instance getName] 1
}
set held {}
foreach instance [[ord::get_db_block] getInsts] {
  if {![dict exists $spare_names [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend held $instance
  }
}
detailed_placement
foreach instance $held {
  $instance setPlacementStatus PLACED
}
