# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage. The SDFH has two more pins, which
# swapMaster refuses, so a new instance takes over the name, place and nets of the old one. Keeping the name
# lets the netlist pair with the RTL register by register. SI stays open until the chains are stitched.
proc swap_scan_flops {flop_map exclude enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [string map {\\ {}} $name]]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set scan_master [$db findMaster "[dict get $flop_map $base]$suffix"]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst rename "${name}_swapped"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
    incr swapped
  }
  return $swapped
}

# SCAN CHAIN STITCHING
# The flops are cut into strips that run away from the port edge, one strip per chain, with equal counts.
# Each chain leaves its port along one half of its strip and comes back along the other half, so scan_in and
# scan_out of a chain sit next to each other on that edge.
proc stitch_scan_chains {flops edge first_chain count} {
  set block [ord::get_db_block]
  set across [expr {$edge in {east west} ? 1 : 0}]
  set records {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend records [list $inst $x $y]
  }
  set records [lsort -real -index [expr {$across ? 2 : 1}] $records]

  set total [llength $records]
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $records $first $last]
    set first [expr {$last + 1}]

    # out along one half, back along the other
    set cross_index [expr {$across ? 2 : 1}]
    set along_index [expr {$across ? 1 : 2}]
    set strip [lsort -real -index $cross_index $strip]
    set half [expr {[llength $strip] / 2}]
    set outward [lrange $strip 0 [expr {$half - 1}]]
    set inward [lrange $strip $half end]
    set away_from_edge [expr {$edge in {east north} ? "-decreasing" : "-increasing"}]
    set toward_edge [expr {$edge in {east north} ? "-increasing" : "-decreasing"}]
    set order [concat \
      [lsort -real $away_from_edge -index $along_index $outward] \
      [lsort -real $toward_edge -index $along_index $inward]]

    set port_index [expr {$first_chain + $chain}]
    set in_term [$block findBTerm "scan_in\[$port_index\]"]
    set out_term [$block findBTerm "scan_out\[$port_index\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port_index\]"]
      $in_term connect $net
    }
    foreach record $order {
      set inst [lindex $record 0]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
      }
    }

    # The RTL ties scan_out low, so the tie cell loses this port and goes if nothing else reads it.
    set tie_net [$out_term getNet]
    $out_term disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [$tie_net getBTermCount] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    $out_term connect $net
  }
  return $total
}
