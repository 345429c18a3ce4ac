# MACRO CLOCK PINS
# Takes the named clock pins of every macro whose master matches off their nets. Returns a list of
# instance and pins, for the macros that had one.
proc detach_clock_pins {pin_names master_pattern} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $master_pattern [$master getName]]} {
      continue
    }
    set pins {}
    foreach name $pin_names {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        $pin disconnect
        lappend pins $pin
      }
    }
    if {[llength $pins] > 0} {
      lappend detached $inst $pins
    }
  }
  return $detached
}

# SRAMS ON THE REGISTER TREE
# A clock net that reaches the clock port through buffers alone.
proc ungated {net} {
  while {[$net getBTermCount] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Each SRAM gets a copy of the nearest leaf buffer, fed from that buffer's input net and placed in front of
# its pins, so it is clocked at the depth of the flops. Leaves behind a clock gate are passed over, or the
# SRAM would take that gate's enable.
proc hang_on_register_tree {srams flop_pattern} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match $flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set leaf [$iterm getInst]
      if {[$iterm isOutputSignal] && ![dict exists $leaves [$leaf getName]] &&
          [string match BUF* [[$leaf getMaster] getName]] && [ungated [[$leaf findITerm A] getNet]]} {
        dict set leaves [$leaf getName] $leaf
      }
    }
  }

  set count 0
  foreach {sram pins} $srams {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e30
    foreach leaf [dict values $leaves] {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$count"]
    set net [odb::dbNet_create $block "sram_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin connect $net
    }
    set sram_box [$sram getBBox]
    set step [ord::microns_to_dbu 4.0]
    if {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
      set step -$step
    }
    $buffer setLocation [expr {$pin_x + $step}] $pin_y
    $buffer setPlacementStatus PLACED
    puts "[$sram getName]: clocked by [$buffer getName] from the input net of [$nearest getName],\
      [format %.1f [ord::dbu_to_microns $best]] um away"
    incr count
  }
}

# FAST CLOCK CELLS
# Walks the tree from the clock port through buffers and clock gates and swaps each for its twin of the
# given Vt, same size and footprint. The tree is built and balanced with the regular cells first.
proc swap_clock_cells {port vt_suffix} {
  set db [ord::get_db]
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set swapped 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} $name]} {
        continue
      }
      if {[string match ICG* $name] && [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
        continue
      }
      set twin [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$vt_suffix"]]
      if {$twin eq "NULL"} {
        error "no $vt_suffix twin of $name"
      }
      if {[$twin getName] ne $name} {
        $inst swapMaster $twin
        incr swapped
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "clock cells swapped to $vt_suffix: $swapped"
}
