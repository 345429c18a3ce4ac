# FLOORPLAN
# West orientation: channel side on the west edge, spine side on the east edge.
set die_width 174.336
set die_height 110.016
# The core keeps one row from the south edge and a few sites from the side edges, so the rails and straps
# end inside the die and only the M6 straps become supply pins.
set core_box [list 0.216 $row_height [expr {floor(($die_width - 0.216) / $site_width) * $site_width}] \
  [expr {floor($die_height / $row_height) * $row_height}]]
set start_utilization 53
set spine_band 10.0
set macro_halo 2.0
set sram_pin_room 8.0
# The register file's own M4 obstruction starts 0.1 um in from its pin edge, behind pins 0.024 um deep.
set regfile_open_strip {0.024 0.100}

# Role, instance pattern, lower left x and y, orientation. The map SRAMs of a channel face each other across
# that channel's merge logic, so the west one is mirrored.
set macro_slots {
  context_store     *u_ctx_store.u_memory.u_macro        53.028  76.272  R0
  shift_history     *u_shift_history.u_memory.u_macro    53.028   0.288  R0
  map_even_west     *g_merge?0?.*?0?.u_memory.u_macro    69.390   0.288  MY
  map_even_east     *g_merge?0?.*?1?.u_memory.u_macro    98.118   0.288  R0
  map_odd_west      *g_merge?1?.*?0?.u_memory.u_macro   118.854  25.872  MY
  map_odd_east      *g_merge?1?.*?1?.u_memory.u_macro   147.582  25.872  R0
}

# PINS
set channel_pin_layers {M4 M6}
set spine_pin_layers {M4 M6}
set clock_pin_layer M6
set clock_pin_y 55.008

# POWER GRID
set m5_strap_pitch 5.400
set m5_strap_offset 0.300
set m6_strap_pitch 5.376
set m6_strap_offset 1.536
set supply_pin_layer M6
set row_end_reach 1.0     ;# um from a row end at a macro halo to the nearest M5 strap pair

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25

# SCAN
set scan_chains 16
set scan_edge east
set scan_exclude {}

# CLOCK TREE
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 40
# Leaves drive up to 64 clock pins at a slew of 60 ps, which keeps the tree at five levels. Smaller leaves
# made it deeper and later.
set clock_max_slew 60
set clock_leaf_size 64
set sram_clock_pins {clk rclk wclk}
# The ICGx1 of the RTL needs a buffer behind it even for 20 flops, which costs a stage on 61% of the
# sinks. The gates are sized up to this cell before the tree is built.
set clock_gate_cell ICGx8DC_ASAP7_75t_L
set clock_vt SL                                         ;# tree cells after balancing
set clock_pin_driver BUFx24_ASAP7_75t_L                 ;# the top's last clock buffer, about 20 um from the pin

# TIMING REPAIR
# scan_en reaches every flop and clock gate, and held by case analysis its net would get no repair.
set repair_free_inputs scan_en
set setup_margin 10
set hold_margin 15
