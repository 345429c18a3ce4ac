source $::env(FLOW_DIR)/common.tcl

read_db $results/final.odb
set ::clock_tree_built 1

# CONSTRAINTS
# Each port delay counts from the register nearest the mean clock arrival when the constraints are read, and
# write_sdc names that register as the reference pin. So the parasitics are read in the order of the session
# being reproduced: sign-off reads them before the constraints, the final views after.
if {$::env(SDC_ORDER) eq "views"} {
  foreach file $::env(MODE_SDC) {
    read_sdc $file
  }
  source $platform/setRC.tcl
  read_spef $results/final.spef
} else {
  read_spef $results/final.spef
  foreach file $::env(MODE_SDC) {
    read_sdc $file
  }
}
write_sdc -no_timestamp $::env(SDC_OUT)

# PORTS
if {[info exists ::env(PORT_LIST)]} {
  set file [open $::env(PORT_LIST) w]
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    puts $file "$port [get_property [get_ports $port] direction]"
  }
  close $file
}

# SRAM ARCS
if {[info exists ::env(SRAM_ARCS)]} {
  source scripts/handoff_sram_arcs.tcl
}
