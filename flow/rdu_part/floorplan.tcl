source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/rdu_part/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $results/synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# DIE AND ROWS
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {role pattern x y orient} $macro_slots {
  set matches {}
  foreach inst $macros {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend matches [$inst getName]
    }
  }
  if {[llength $matches] != 1} {
    error "macro slot $role: pattern $pattern matches [llength $matches] instances ($matches)"
  }
  place_macro -macro_name [lindex $matches 0] -location [list $x $y] -orientation $orient -exact
}
foreach inst $macros {
  if {![$inst isFixed]} {
    error "macro [$inst getName] has no slot"
  }
}

# REGISTER FILE PIN EDGE
# The router drops vias into the open strip behind the register file's pins, where they short its M4
# supply rails. The strip is closed on M4 and M5.
lassign $regfile_open_strip strip_start strip_end
foreach inst $macros {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] - [ord::microns_to_dbu $strip_end]}]
    set x2 [expr {[$box xMax] - [ord::microns_to_dbu $strip_start]}]
  } else {
    set x1 [expr {[$box xMin] + [ord::microns_to_dbu $strip_start]}]
    set x2 [expr {[$box xMin] + [ord::microns_to_dbu $strip_end]}]
  }
  foreach layer {M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 [$box yMin] $x2 [$box yMax]
  }
}

# PINS
set half [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [get_ports ch0_*] -region left:0-$half
set_io_pin_constraint -pin_names [get_ports ch1_*] -region left:$half-$die_height
set_io_pin_constraint -pin_names [get_ports {rst_n scan_en bc_* rej_* egr_* init_done}] -region right:*

place_pin -pin_name clk -layer $clock_pin_layer -location [list $die_width $clock_pin_y] -force_to_die_boundary

# Scan ports sit in sixteen equal bands of the spine edge, matching the chains that are stitched by height.
set band [expr {$die_height / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set y [expr {($chain + 0.5) * $band}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M4 -location [list $die_width [expr {$y - 1.0}]] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M4 -location [list $die_width [expr {$y + 1.0}]] -force_to_die_boundary
}

place_pins -hor_layers [lsort -unique [concat $channel_pin_layers $spine_pin_layers]] -ver_layers M5 -corner_avoidance 1.0

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $results/2_floorplan.odb
