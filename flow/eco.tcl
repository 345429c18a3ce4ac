source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/config.tcl
source $::env(FLOW_DIR)/checks.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]

# PATCH COMMANDS
# The patch file names cells and pins of the routed database and its own new cells and nets.
set new_cells {}
set touched_nets {}
set released_nets {}

proc pin_net {instance pin} {
  set found [$::block findInst $instance]
  if {$found eq "NULL"} {
    error "ECO: no instance $instance"
  }
  set net [[$found findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $instance/$pin drives no net"
  }
  return $net
}

proc port_net {port} {
  return [[$::block findBTerm $port] getNet]
}

proc patch_net {name} {
  return [$::block findNet $name]
}

proc tie_net {value} {
  error "ECO: the patch needs a tie to $value, which this script does not make"
}

proc patch_cell {master name} {
  set instance [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::new_cells $instance
}

proc patch_drive {instance pin net_name} {
  set net [odb::dbNet_create $::block $net_name]
  $net setSigType SIGNAL
  [[$::block findInst $instance] findITerm $pin] connect $net
  lappend ::touched_nets [$net getName]
}

proc patch_connect {instance pin net} {
  [[$::block findInst $instance] findITerm $pin] connect $net
  lappend ::touched_nets [$net getName]
}

set rewired_cells {}

proc patch_endpoint {instance pin net} {
  dict set ::rewired_cells $instance 1
  set iterm [[$::block findInst $instance] findITerm $pin]
  lappend ::released_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
  lappend ::touched_nets [$net getName]
}

# FILL OUT
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
remove_fillers
set original_cells {}
foreach instance [$block getInsts] {
  dict set original_cells [$instance getName] [[$instance getMaster] getName]
}
global_route -start_incremental

# EDITS
# A release that changes no logic at this level has no patch, and places its spares alone.
set patched [expr {[info exists ::env(PATCH_TCL)] && $::env(PATCH_TCL) ne ""}]
if {$patched} {
  source $::env(PATCH_TCL)
}
puts "ECO: [llength $new_cells] cells added"

# DEAD LOGIC
# A released net that drives nothing any more takes its driver with it, back through the old cone, until
# a net that still has a load. Registers, macros, clock gates and tree cells are never removed.
set removed_cells {}
set dead_nets $released_nets
while {[llength $dead_nets] > 0} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set instance [$driver getInst]
  set master [$instance getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] \
      || [string match clk* [$net getName]]} {
    continue
  }
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dead_nets [[$iterm getNet] getName]
    }
  }
  lappend removed_cells [$instance getName]
  odb::dbInst_destroy $instance
  odb::dbNet_destroy $net
}
puts "ECO: [llength $removed_cells] cells removed"
set removed_file [open $results/eco_removed.txt w]
puts $removed_file [join [lsort $removed_cells] \n]
close $removed_file

# PLACEMENT
# Each new cell starts at the mean of the placed cells that it connects to, new cells in turn as they are
# placed, and the detailed placer then moves only new cells.
set unplaced $new_cells
for {set round 0} {$round < 10 && [llength $unplaced] > 0} {incr round} {
  set waiting {}
  foreach instance $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $instance || ![$neighbour isPlaced]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $instance
      continue
    }
    $instance setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $instance setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "ECO: [llength $unplaced] new cells have no placed neighbour"
}

proc place_new_cells {{free_names {}}} {
  if {$free_names eq {}} {
    set free_names $::new_names
  }
  set held {}
  foreach instance [$::block getInsts] {
    if {![dict exists $free_names [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
      lappend held $instance
    }
  }
  detailed_placement
  foreach instance $held {
    $instance setPlacementStatus PLACED
  }
}

set new_names {}
foreach instance $new_cells {
  dict set new_names [$instance getName] 1
}
place_new_cells

# REPAIR
# The new nets get buffers where they break the slew, load or fanout limits, and the paths through the
# patch are repaired for setup and hold. Only those paths fail, so the repair works on them alone. Cells
# that the repair adds count as new, and cells that it resizes may move like new ones.
# The cells of release 1.0 are held, but for the gates whose inputs the patch rewired, so that the repair
# sizes and buffers the patch alone and leaves the rest of the partition as it was signed off.
foreach instance [$block getInsts] {
  if {![dict exists $new_names [$instance getName]] && ![dict exists $rewired_cells [$instance getName]]} {
    $instance setDoNotTouch 1
  }
}
estimate_parasitics -placement
if {$patched} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_cell_moves -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
}
foreach instance [$block getInsts] {
  $instance setDoNotTouch 0
}
set new_cells {}
set resized_cells {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $original_cells $name]} {
    lappend new_cells $instance
    dict set new_names $name 1
  } elseif {[dict get $original_cells $name] ne [[$instance getMaster] getName]} {
    lappend resized_cells $name
    dict set new_names $name 1
  }
}
puts "ECO: [llength $new_cells] cells added after repair, [llength $resized_cells] resized"
set resized_file [open $results/eco_resized.txt w]
puts $resized_file [join [lsort $resized_cells] \n]
close $resized_file
place_new_cells

# SPARES
# Spares go in after the patch and its repair, so that the patch takes the free sites next to its logic.
# They start at the centres of their sets and the detailed placer moves them alone into free sites.
set spare_cells {}
set spare_nets {}
if {[info exists ::env(SPARES)] && $::env(SPARES)} {
  source $::env(FLOW_DIR)/spares.tcl
  set spare_names {}
  foreach instance $::spare_cells {
    dict set spare_names [$instance getName] 1
  }
  place_new_cells $spare_names
  foreach instance $::spare_cells {
    $instance setDoNotTouch 1
  }
  lappend new_cells {*}$::spare_cells
  global_connect
  puts "ECO: [llength $::spare_cells] spare and tie cells placed"
}
check_placement

# ROUTE
# Only the nets of new cells and of reconnected pins lose their wires. The router keeps the rest.
set routing_nets {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend routing_nets $net
  }
}
foreach instance $new_cells {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $routing_nets $net] < 0} {
      lappend routing_nets $net
    }
  }
}
puts "ECO: [llength $routing_nets] nets to route"
set net_file [open $results/eco_nets.txt w]
foreach net $routing_nets {
  puts $net_file [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $net_file

global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 > $results/eco_grt_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 > $results/eco_grt_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $results/eco_grt.odb

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/eco_route_drc.rpt -verbose 1
check_antennas -report_file $results/eco_antenna.rpt
write_db $results/eco_route.odb
