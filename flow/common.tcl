set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set vt_list $::env(VT_LIST)

# LIBRARIES
# Placement times the slow corner alone. Later stages name their corners in CORNERS, and each corner then
# gets its own copy of the cell libraries. The SRAMs have one typical view, which serves every corner.
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set corner_process {slow SS typical TT fast FF}
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
source $platform/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  set process [dict get $corner_process $corner]
  foreach vt $vt_list {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty {*}$corner_option \
        $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_[dict get $library_dates $group].lib.gz
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach macro $::env(KIT_MACROS) {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
  foreach view $::env(BLOCK_LIBS) {
    read_liberty {*}$corner_option [string map [list _slow.lib _$corner.lib] $view]
  }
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

# FILL
set fill_cells {}
foreach vt $vt_list {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
