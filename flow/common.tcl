set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set vt_list $::env(VT_LIST)

# LIBRARIES
source $platform/liberty_suppressions.tcl
foreach vt $vt_list {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $::env(KIT_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view $::env(BLOCK_LIBS) {
  read_liberty $view
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach macro $::env(KIT_MACROS) {
  lappend macro_lefs $platform/lef/$macro.lef
}
lappend macro_lefs {*}$::env(BLOCK_LEFS)

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
set rail_pitch 0.540
set m5_strap_width 0.120
set m5_strap_spacing 0.072
set m6_strap_width 0.288
set m6_strap_spacing 0.096

# SCAN
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# PLACEMENT
set place_density 0.60
