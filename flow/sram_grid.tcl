# The SRAM abstracts draw their signal pins at the macro edge, 24 nm from the ends of their own supply rails.
# Where a grid strap crosses a rail end, the tool puts an M4-M5 via there whose M4 pad comes closer to the
# pin than the M4 spacing (M4.S.2). Those vias are removed, since the other straps over the macro still feed
# every rail.
proc clear_sram_pin_edges {master_pattern spacing} {
  set block [ord::get_db_block]
  set space [ord::microns_to_dbu $spacing]

  # SIGNAL PINS ON M4
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set on_m4 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq "M4"} {
            set on_m4 1
          }
        }
      }
      if {$on_m4} {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no M4 signal pin on any instance of $master_pattern"
  }

  # VIAS NEAR THEM
  # Pins are sorted by their lower edge, so each via is compared only with the pins of its own height.
  set pins [lsort -integer -index 1 $pins]
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
          continue
        }
        lassign [$sbox getViaXY] via_x via_y
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] ne "M4"} {
            continue
          }
          set left [expr {$via_x + [$shape xMin]}]
          set low [expr {$via_y + [$shape yMin]}]
          set right [expr {$via_x + [$shape xMax]}]
          set high [expr {$via_y + [$shape yMax]}]
          set near 0
          foreach pin $pins {
            lassign $pin pin_left pin_low pin_right pin_high
            if {$pin_low > $high} {
              break
            }
            if {$pin_high < $low} {
              continue
            }
            set gap [expr {max($pin_left - $right, $left - $pin_right)}]
            if {$gap < $space} {
              set near 1
              break
            }
          }
          if {$near} {
            odb::dbSBox_destroy $sbox
            incr removed
            break
          }
        }
      }
    }
  }
  puts "SRAM pin edges: $removed M4-M5 vias removed within $spacing um of a signal pin"
}

# ROW END STRAPS
# A row that ends at a macro's halo or at the core edge is fed along M1 and M2 from one side only. Where the
# nearest core strap pair stands more than the reach from such a row end, a pair of straps is added just
# inside it, so that the cells there are fed like the rest of the core. An offset places the centre of a
# pair's first strap. Returns the centres added.
proc add_row_end_straps {grid layer width spacing pitch offset reach} {
  set block [ord::get_db_block]
  set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set pair [expr {2 * $width + $spacing}]
  set inset 0.300

  # ROW ENDS
  set ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    if {$right - $left < 2 * ($inset + $pair)} {
      continue
    }
    dict set ends [format "%.3f 1" $left] 1
    dict set ends [format "%.3f -1" $right] 1
  }

  set centres {}
  foreach end [dict keys $ends] {
    lassign $end edge side
    set index [expr {($edge - $core_left - $offset) / $pitch}]
    set index [expr {$side < 0 ? floor($index) : ceil($index)}]
    set core_pair [expr {$core_left + $offset + $index * $pitch - $width / 2}]
    set gap [expr {$side < 0 ? $edge - ($core_pair + $pair) : $core_pair - $edge}]
    if {$gap <= $reach} {
      continue
    }
    set start [expr {$side < 0 ? $edge - $inset - $pair : $edge + $inset}]
    lappend centres [format %.3f [expr {$start + $width / 2}]]
  }
  set centres [lsort -real -unique $centres]
  foreach centre $centres {
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset [expr {$centre - $core_left}] -number_of_straps 1
  }
  return $centres
}
