source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/twill_rdu/config.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/scan.tcl

read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm clk] getNet]

proc add_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# MACRO CLOCK PINS
set srams [detach_clock_pins $sram_clock_pins fakeram*]
set partitions [detach_clock_pins clk rdu_part]
set partition_pins {}
foreach {inst pins} $partitions {
  lassign [[lindex $pins 0] getAvgXY] found x y
  lappend partition_pins [list [lindex $pins 0] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap pin $partition_pins {lindex $pin 1}]] / [llength $partition_pins]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap pin $partition_pins {lindex $pin 2}]] / [llength $partition_pins]}]
puts [format "partition clock pins: %d, centre at %.3f %.3f" [llength $partition_pins] $centre_x $centre_y]

# SPINE TREE
# The stock tree builder clocks the spine's flops, clock gates and the branches behind them from the pin,
# balanced. Its repeaters from the pin to the tree's own root are then taken out, and that root is fed
# from a tap at the end of the trunk instead.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -sink_clustering_size $clock_leaf_size
set repeaters {}
set net $port_net
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  lappend repeaters $inst
  set net [[$inst findITerm Y] getNet]
}
set spine_root [lindex $repeaters end]
foreach inst [lrange $repeaters 0 end-1] {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
[$spine_root findITerm A] disconnect
puts "spine tree root: [$spine_root getName], [expr {[llength $repeaters] - 1}] repeaters from the pin taken out"

# TRUNK
# Equal steps from a first buffer next to the pin, so that the last buffer stands at the centre of the
# partition pins and roots their tree.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set waypoints [list [list $pin_x $pin_y] [list $spine_axis $pin_y] [list $spine_axis $centre_y]]
set lengths {}
foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
  lappend lengths [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set length [tcl::mathop::+ {*}$lengths]
set steps [expr {int(ceil(($length - $clock_trunk_first) / $clock_trunk_step))}]
set spacing [expr {($length - $clock_trunk_first) / $steps}]
set net $port_net
for {set index 0} {$index <= $steps} {incr index} {
  set distance [expr {$clock_trunk_first + $index * $spacing}]
  foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] segment $lengths {
    if {$distance <= $segment + 1e-6} {
      set share [expr {$distance / $segment}]
      set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
      set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
      break
    }
    set distance [expr {$distance - $segment}]
  }
  set net [add_clock_buffer $clock_trunk_buffer clock_trunk_$index $net $x $y]
}
set trunk_end $net
puts [format "clock trunk: %d buffers %.1f um apart over %.1f um" [expr {$steps + 1}] $spacing $length]

# PARTITION TREE
# Each group of pins is split in two by its longer side, and each half gets a buffer at its centre. The
# eight pins are symmetric about the centre, so every branch sees the same cells and lengths.
proc build_branch {net pins name} {
  global clock_trunk_buffer
  if {[llength $pins] == 1} {
    [lindex $pins 0 0] connect $net
    return
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set index [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
    [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
  set pins [lsort -real -index $index $pins]
  set half [expr {[llength $pins] / 2}]
  set side 0
  foreach group [list [lrange $pins 0 $half-1] [lrange $pins $half end]] {
    if {[llength $group] == 1} {
      build_branch $net $group $name$side
    } else {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
      build_branch [add_clock_buffer $clock_trunk_buffer $name$side $net $x $y] $group $name$side
    }
    incr side
  }
}
build_branch $trunk_end $partition_pins clock_partition_

# SPINE TAP
set spine_tap [odb::dbInst_create $block [$db findMaster $clock_trunk_buffer] clock_spine_tap]
set spine_net [odb::dbNet_create $block clock_spine]
$spine_net setSigType CLOCK
$spine_tap setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu [expr {$centre_y - 2.0}]]
$spine_tap setPlacementStatus PLACED
[$spine_tap findITerm A] connect $trunk_end
[$spine_tap findITerm Y] connect $spine_net
[$spine_root findITerm A] connect $spine_net
set hand_built {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_partition_* [$inst getName]]} {
    lappend hand_built [$inst getName]
  }
}
hang_on_register_tree $srams SDFH*
detailed_placement

# SLVT TREE
# With LVT cells the trunk and the partition tree reach the partition pins at 335 ps, against the plan's
# 330 ps. Their SLVT twins reach them about 40 ps sooner. The spine's delay cells below stay LVT.
swap_clock_cells clk $clock_vt
global_connect
estimate_parasitics -placement

# SPINE LATENCY
# Delay buffers ahead of the spine tap bring the spine registers' mean late arrival to that of the
# partitions' registers, which is the arrival at the partition clock pin plus the latency that the
# partition's final views give.
source [file join [file dirname [lindex $::env(BLOCK_LIBS) 0]] clock_latency.tcl]
proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set spine_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {([string match SDFH* $cell] || [string match DFF* $cell]) && ![string match spare_* [get_full_name [$pin instance]]]} {
    lappend spine_clock_pins $pin
  }
}
set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == rdu_part"] -filter "name == clk"]
for {set round 0} {$round < 4} {incr round} {
  set target [expr {[mean_late_arrival $partition_clock_pins] + $partition_clock_latency}]
  set spine [mean_late_arrival $spine_clock_pins]
  puts [format "round %d: partition registers %.1f ps, spine registers %.1f ps" $round $target $spine]
  if {!($target > 0.0 && $target < 1e6 && $spine > 0.0 && $spine < 1e6)} {
    error "no mean arrival to match the spine to"
  }
  if {$target - $spine < $clock_match_tolerance} {
    break
  }
  set input [[$spine_tap findITerm A] getNet]
  set delay [add_clock_buffer $clock_delay_buffer clock_spine_delay_$round $input \
    $centre_x [expr {$centre_y - 4.0}]]
  [$spine_tap findITerm A] disconnect
  [$spine_tap findITerm A] connect $delay
  detailed_placement
  estimate_parasitics -placement
}
foreach inst [$block getInsts] {
  if {[string match clock_spine_* [$inst getName]]} {
    lappend hand_built [$inst getName]
  }
}
set_dont_touch [get_cells $hand_built]

# SCAN CHAINS BY CLOCK LEAF
# The halves of the spine keep their chains, 0 to 3 from the south edge and 4 to 7 from the north.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst [lindex [flop_centre $inst] 1]]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set chain_count [expr {$scan_chains / 2}]
foreach edge {south north} first [list 0 $chain_count] records [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
  lassign [restitch_scan_chains [lmap record $records {lindex $record 0}] $edge $first $chain_count] links crossings removed
  puts "scan chains restitched from the $edge edge: $links flops, $crossings links between clock leaves, $removed buffers removed"
}

# TREE
report_clock_latency -digits 1
puts [format "partition clock pins: %.1f to %.1f ps late" \
  [tcl::mathfunc::min {*}[lmap pin $partition_clock_pins {get_property $pin arrival_max_rise}]] \
  [tcl::mathfunc::max {*}[lmap pin $partition_clock_pins {get_property $pin arrival_max_rise}]]]

# TIMING REPAIR
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# Left free for repair, as in placement, so the scan paths get hold repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supplies

# TIMING
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
report_clock_latency -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 > $results/4_cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 > $results/4_cts_hold_$corner.rpt
}
check_constrained $results/4_cts_unconstrained.rpt

write_db $results/4_cts.odb
