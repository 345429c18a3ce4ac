source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/twill_rdu/config.tcl
source $::env(FLOW_DIR)/sram_grid.tcl
source $::env(FLOW_DIR)/twill_rdu/grid_edits.tcl

read_db $results/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 OFFSET
# A strap of each net stands every pitch, VDD half a pitch after VSS. Mirrored about the spine axis, the
# pattern lands on straps of the same nets when a strap centre lies a whole number of half pitches from the
# axis. The offset counts from the core edge to the centre of the first VSS strap, which is the first that
# fits inside the core. A wider margin leaves an edge channel that the tool fills with narrow M9 straps less
# than the wide-metal spacing from each other.
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set axis [expr {$die_width / 2}]
set half_pitch [expr {$m9_strap_pitch / 2}]
set first_centre [expr {$axis - floor(($axis - $core_left - $m9_strap_width / 2) / $half_pitch) * $half_pitch}]
set m9_offset [expr {$first_centre - $core_left}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
set row_end_straps [add_row_end_straps core M5 $m5_strap_width $m5_strap_spacing $m5_strap_pitch $m5_strap_offset \
  $row_end_reach]
puts "row end straps on M5 at: $row_end_straps"
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
  -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$half_pitch - $m9_strap_width}] \
  -pitch $m9_strap_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays above M6 break the cut spacing of the kit's rules, so the stacks take a wider pitch,
# and two columns at most, because an M7 shape may be no wider than 640 nm (M7.W.2).
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The via stacks from the M9 straps land on the partition's M6 supply pins, through M7 and M8. The core
# grid's M8 stops at the halo, so the partition grid carries its own M8 straps. Their offset counts from
# the partition's lower edge, whose core starts one row up. The halo above and below the partitions is
# narrow, so that the core grid's M8 crosses the die in the channels and bands and joins the M9 straps over
# the partitions to those of the spine and the edge strips.
# The halo counts in the partition's own frame, in which the side edge of the die is on the left. There it
# is narrow too, so that the core grid's M6 in the edge strip reaches the VDD strap of M9 beside the
# partition, whose other edge-strip strap is of VSS in both columns.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {rdu_part} \
  -halo [list $edge_grid_halo $channel_grid_halo $macro_halo $channel_grid_halo]
add_pdn_stripe -grid partition -layer M8 -width $m8_strap_width \
  -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] -pitch $m8_strap_pitch \
  -offset [expr {$row_height + $m8_strap_offset}]
add_pdn_connect -grid partition -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# WIDE STACKS
# Where an M9 strap covers only the end of a mirrored partition's M6 pin, the tool builds the M6-M7 array
# across the whole overlap and ignores the column limit. Those arrays are removed, and so are the arrays at
# the same places of every other slot, so that all slots keep one stack pattern.
set block [ord::get_db_block]
set m7_max_width [ord::microns_to_dbu 0.640]
proc slot_place {block x y} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rdu_part"} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    if {[$inst getOrient] eq "MY"} {
      return [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]]
    }
    return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]]
  }
  return {}
}
set stack_vias {}
set wide_places {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set via [$sbox getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
        continue
      }
      set box [$sbox getBox]
      set place [slot_place $block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend stack_vias [list $sbox $net_name $place]
      if {[$box dx] > $m7_max_width} {
        if {$place eq ""} {
          error "an M6-M7 array wider than 640 nm stands outside the partitions"
        }
        dict set wide_places [list $net_name {*}$place] 1
      }
    }
  }
}
set removed 0
foreach stack_via $stack_vias {
  lassign $stack_via sbox net_name place
  if {$place ne "" && [dict exists $wide_places [list $net_name {*}$place]]} {
    odb::dbSBox_destroy $sbox
    incr removed
  }
}
puts "wide stacks: [dict size $wide_places] places, $removed M6-M7 arrays removed"

# SYMMETRY AND SPINE FEED
lassign [mirror_west_grid $spine_left $spine_right] removed copied widened
puts "east half: $removed supply shapes removed, $copied mirrored from the west, $widened straps across the spine widened"
lassign [extend_spine_straps $spine_left $spine_right $m8_strap_width $spine_strap_reach $m8_wide_spacing] \
  added bridged skipped
puts "spine M8 straps carried onto the next M9 strap: $added ($bridged gaps to M8 of the same net filled, $skipped left short)"
clear_sram_pin_edges fakeram* 0.040

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_pdn.odb
