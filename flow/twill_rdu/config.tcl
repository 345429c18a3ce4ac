# FLOORPLAN
# Four rows of two partitions about a vertical spine. The east column is the mirror image (MY) of the west
# column, so both keep channel order from the south.
set part_width 174.336
set part_height 110.016
set spine_width 40.128
set channel_width 9.984
set band_height 9.984
set edge_strip 5.184
set die_width [expr {2 * ($edge_strip + $part_width) + $spine_width}]
set die_height [expr {4 * $part_height + 3 * $channel_width + 2 * $band_height}]
# The core keeps one row from the south edge and a few sites from the others, so only the M9 straps become
# supply pins. A strip of rows between each side edge and the partitions holds the channel port buffers and
# their hold repair, which the partition pins could not get if they abutted the edge.
set core_box [list 0.216 $row_height [expr {floor(($die_width - 0.216) / $site_width) * $site_width}] \
  [expr {floor(($die_height - 0.216) / $row_height) * $row_height}]]
set spine_left [expr {$edge_strip + $part_width}]
set spine_right [expr {$spine_left + $spine_width}]
set macro_halo 2.0
set sram_pin_room 8.0

# Macro slots: role, instance pattern, lower left x and y, orientation. Part p serves channels 2p and 2p+1.
# The report queue SRAMs stand at the north end of the spine with their pins facing the ingress logic to
# the west.
set macro_slots {}
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$band_height + $row * ($part_height + $channel_width)}]
  lappend macro_slots part$row u_part$row $edge_strip $y R0
  lappend macro_slots part[expr {$row + 4}] u_part[expr {$row + 4}] $spine_right $y MY
}
lappend macro_slots queue_low *u_queue_low* [expr {$spine_left + 21.360}] 438.000 R0
lappend macro_slots queue_high *u_queue_high* [expr {$spine_left + 21.360}] 391.968 R0

# PINS
set clock_pin_layer M6
set clock_pin_y 5.0
set side_pin_layers {M4 M6}
set edge_pin_layers {M5 M7}

# Scan ports sit at the spine ends. Chains 0 to 7 are the spine's own, 8 + 16p + c is chain c of part p.
# The spine's chains 4 to 7 and the chains of rows 2 and 3 leave north, the rest south.
set north_ports {rpt_*}
set south_ports {egr_* rst_n scan_en}
for {set chain 0} {$chain < 136} {incr chain} {
  if {$chain < 8} {
    set north [expr {$chain >= 4}]
  } else {
    set north [expr {(($chain - 8) / 16) % 4 >= 2}]
  }
  if {$north} {
    lappend north_ports "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  } else {
    lappend south_ports "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  }
}

# POWER GRID
# M9 straps alternate VDD and VSS at half the pitch and stand symmetric about the spine axis, so a mirrored
# slot meets the same nets at the same places as an upright one.
set m5_strap_pitch 5.400
set m5_strap_offset 0.300
set m6_strap_pitch 5.376
set m6_strap_offset 1.536
# An M8 strap stands in every gap between two M6 pairs, in the spine and over the partitions, whose M6
# straps have the same pitch and offset. A strap that crossed a pair would cut the stacks of the other net.
set m8_strap_width 2.000
set m8_strap_pitch [expr {2 * $m6_strap_pitch}]
set m8_strap_offset [expr {$m6_strap_offset + ($m6_strap_width + $m6_strap_spacing + $m6_strap_pitch) / 2}]
set m9_strap_width 2.000
set m9_strap_pitch 6.000
set supply_pin_layer M9
set channel_grid_halo 0.500   ;# um, partition grid halo above and below
set edge_grid_halo 0.500      ;# um, partition grid halo toward the side edge
set row_end_reach 1.0         ;# um from a row end to the nearest M5 strap pair
set spine_strap_reach 6.5     ;# um, one M9 pitch and a half strap past a spine M8 strap's end
set m8_wide_spacing 1.0       ;# um, M8 spacing between straps of 1 um and wider over a long run

# ROUTING
# scan_en reaches every spine flop, and held by case analysis its net would get no repair on routed wires.
set repair_free_inputs scan_en
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# SCAN
set scan_chains 8
set scan_exclude {u_reset_sync.*}

# CLOCK TREE
# The trunk runs from the pin along the south band to the spine and up its middle to the centre of the
# partition clock pins, from where a balanced tree of the same cells reaches the eight pins.
set clock_wire_layer M6
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_trunk_first 5.0
set clock_trunk_step 110.0
set spine_axis [expr {$spine_left + $spine_width / 2}]
set clock_vt SL                                         ;# tree cells after balancing
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_slew 60
set clock_leaf_size 64
set sram_clock_pins {clk}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_match_tolerance 10.0

# TIMING REPAIR
set setup_margin 10
set hold_margin 15
