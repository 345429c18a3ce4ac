set top $env(DESIGN)
set results $env(RESULTS_DIR)
set platform $env(PLATFORM_DIR)

set_thread_count $env(THREADS)

# LIBRARIES
# The first file sets the time unit (ps), so the SRAM views, which are in ns, come after the cells.
foreach vt $env(VT_LIST) {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $env(KIT_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view $env(BLOCK_LIBS) {
  read_liberty $view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# DFFHQx4 has no scan twin, so every register must map to DFFHQN for the swap to SDFH.
set_dont_use $env(DONT_USE)

# SOURCES
read_rtl -top $top {*}$env(RTL_FILES)
foreach module $env(BLACKBOXES) {
  read_rtl -blackbox $module
}

# Registers keep their names and their polarity so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $results/synth_stages

report_results > $results/synth_results.rpt
report_cell_usage > $results/synth_cells.rpt
report_design_area > $results/synth_area.rpt
report_checks -path_count 20 > $results/synth_paths.rpt

write_netlist $results/synth.v
