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

# SCAN CHAIN RESTITCHING
# Once the tree stands, each chain is rebuilt from whole runs of flops that share a clock leaf, so that only
# the few links between two leaves cross any clock skew and need hold repair. The leaves, ordered across
# the port edge, are cut into equal chains, and the chains go to the ports in the same order. The chain
# ends keep what they had at the ports: the net that fed the first SI and the pin that read the last QN.
# Buffers left with no load once the old links are gone are removed.
proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_head_net {block port_index} {
  set net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# The pin that reads a chain's last QN for scan_out: the port itself, or the input of the buffers in front
# of it, as far back as each net on the way feeds only the next buffer.
proc chain_tail_sink {block port_index} {
  set sink [$block findBTerm "scan_out\[$port_index\]"]
  set net [$sink getNet]
  while {1} {
    set loads [$net getBTermCount]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $sink
    }
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
}

proc nearest_member {members at} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach member $members {
    set distance [expr {abs([lindex $member 1] - [lindex $at 0]) + abs([lindex $member 2] - [lindex $at 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc restitch_scan_chains {flops edge first_chain count} {
  set block [ord::get_db_block]
  set across [expr {$edge in {east west} ? 1 : 0}]

  # CHAIN ENDS
  set ends {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set port_index [expr {$first_chain + $chain}]
    set box [[$block findBTerm "scan_in\[$port_index\]"] getBBox]
    set position [expr {$across ? [$box yMin] : [$box xMin]}]
    set out_box [[$block findBTerm "scan_out\[$port_index\]"] getBBox]
    lappend ends [list $position [chain_head_net $block $port_index] [chain_tail_sink $block $port_index] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [list [expr {([$out_box xMin] + [$out_box xMax]) / 2}] [expr {([$out_box yMin] + [$out_box yMax]) / 2}]]]
  }
  set ends [lsort -integer -index 0 $ends]

  # LEAVES
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [concat [list $inst] [flop_centre $inst]]
  }
  set records {}
  dict for {leaf members} $leaves {
    set centre [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member [expr {1 + $across}]}]] /
      double([llength $members])}]
    foreach member [lsort -integer -index [expr {1 + $across}] $members] {
      lappend records [concat $member [list $leaf $centre]]
    }
  }
  set records [lsort -real -index 4 $records]

  # OLD LINKS
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
  }
  foreach end $ends {
    [lindex $end 2] disconnect
  }

  # NEW CHAINS
  # From its first flop a chain takes the nearest flop of the leaf it is in, and moves to the leaf with the
  # nearest flop when that leaf is done. The leaf of its last flop comes last.
  # The flops nearest to each chain's ports are taken first, from the whole level, so that no chain end
  # has a long wire to its port.
  set chain_ends {}
  foreach end $ends {
    lassign $end position net tail in_at out_at
    set head_index [nearest_member $records $in_at]
    set head [lindex $records $head_index]
    set records [lreplace $records $head_index $head_index]
    set end_index [nearest_member $records $out_at]
    lappend chain_ends $head [lindex $records $end_index]
    set records [lreplace $records $end_index $end_index]
  }

  set total [llength $records]
  set first 0
  set links 0
  set crossings 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $records $first $last]
    set first [expr {$last + 1}]
    lassign [lindex $ends $chain] position net tail
    lassign [lrange $chain_ends [expr {2 * $chain}] [expr {2 * $chain + 1}]] head end

    set order [list $head]
    set at [lrange $head 1 2]
    set leaf [lindex $head 3]
    while {[llength $members] > 0} {
      set same {}
      set others {}
      set index 0
      foreach member $members {
        if {[lindex $member 3] eq $leaf} {
          lappend same $index
        } elseif {[lindex $member 3] ne [lindex $end 3]} {
          lappend others $index
        }
        incr index
      }
      if {[llength $same] == 0} {
        set same [expr {[llength $others] > 0 ? $others : [lsearch -all -exact -index 3 $members [lindex $end 3]]}]
      }
      set best [lindex $same [nearest_member [lmap index $same {lindex $members $index}] $at]]
      set member [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $member
      set at [lrange $member 1 2]
      set leaf [lindex $member 3]
    }
    lappend order $end

    set previous_leaf ""
    foreach member $order {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $net
      if {$previous_leaf ne "" && $previous_leaf ne [lindex $member 3]} {
        incr crossings
      }
      set previous_leaf [lindex $member 3]
      incr links
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
      }
    }
    $tail connect $net
  }

  # DANGLING BUFFERS
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getBTermCount] > 0 || [llength [$output getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  return [list $links $crossings $removed]
}
