set platform $::env(PLATFORM_DIR)

# The libraries set the units of the file.
source $platform/liberty_suppressions.tcl
foreach vt $::env(VT_LIST) {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $::env(TIMING_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(ODB_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
write_verilog $::env(NETLIST_FILE)
